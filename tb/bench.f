-f rtl/anole_ren.f
model/anole_ren_model.sv
tb/anole_ren_stim.sv
tb/anole_ren_tb.sv
