-f rtl/anole_ren.f
tb/reset_x_tb.sv
