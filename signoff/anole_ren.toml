# ============================================================================
# anole_ren.toml
# Sign-off configuration of the implementation
# ============================================================================

include = ["signoff/anole_ren.limits.toml", "signoff/anole_ren.power.toml"]
design  = "design.json"

# The timing audit of one mode takes about three hours on this design
# (runs/signoff-13.rst), over the one-hour time-out, so every time-out is
# multiplied by six
patience = 6

# The layout after the base flow's post-route repair
[files]
synth = "build/synth/anole_ren.v"
def   = "build/layout/repair.def"
gds   = "build/layout/repair.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/anole_ren_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/anole_ren_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# The neighbouring blocks drive and load every port alike
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# While the chains shift every port is timed against the 10 ns test clocks
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flip-flops and stitches the chains to the scan ports, which the RTL ties off"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
reason = "bits 71:56 of each decoded micro-op are reserved by the decode format and ignored by the block (the Anole-REN Interface, Section 2.1)"
names  = [
    "dec_uop[56]", "dec_uop[57]", "dec_uop[58]", "dec_uop[59]", "dec_uop[60]", "dec_uop[61]", "dec_uop[62]", "dec_uop[63]",
    "dec_uop[64]", "dec_uop[65]", "dec_uop[66]", "dec_uop[67]", "dec_uop[68]", "dec_uop[69]", "dec_uop[70]", "dec_uop[71]",
    "dec_uop[128]", "dec_uop[129]", "dec_uop[130]", "dec_uop[131]", "dec_uop[132]", "dec_uop[133]", "dec_uop[134]", "dec_uop[135]",
    "dec_uop[136]", "dec_uop[137]", "dec_uop[138]", "dec_uop[139]", "dec_uop[140]", "dec_uop[141]", "dec_uop[142]", "dec_uop[143]",
    "dec_uop[200]", "dec_uop[201]", "dec_uop[202]", "dec_uop[203]", "dec_uop[204]", "dec_uop[205]", "dec_uop[206]", "dec_uop[207]",
    "dec_uop[208]", "dec_uop[209]", "dec_uop[210]", "dec_uop[211]", "dec_uop[212]", "dec_uop[213]", "dec_uop[214]", "dec_uop[215]",
    "dec_uop[272]", "dec_uop[273]", "dec_uop[274]", "dec_uop[275]", "dec_uop[276]", "dec_uop[277]", "dec_uop[278]", "dec_uop[279]",
    "dec_uop[280]", "dec_uop[281]", "dec_uop[282]", "dec_uop[283]", "dec_uop[284]", "dec_uop[285]", "dec_uop[286]", "dec_uop[287]",
    "dec_uop[344]", "dec_uop[345]", "dec_uop[346]", "dec_uop[347]", "dec_uop[348]", "dec_uop[349]", "dec_uop[350]", "dec_uop[351]",
    "dec_uop[352]", "dec_uop[353]", "dec_uop[354]", "dec_uop[355]", "dec_uop[356]", "dec_uop[357]", "dec_uop[358]", "dec_uop[359]",
    "dec_uop[416]", "dec_uop[417]", "dec_uop[418]", "dec_uop[419]", "dec_uop[420]", "dec_uop[421]", "dec_uop[422]", "dec_uop[423]",
    "dec_uop[424]", "dec_uop[425]", "dec_uop[426]", "dec_uop[427]", "dec_uop[428]", "dec_uop[429]", "dec_uop[430]", "dec_uop[431]",
    "dec_uop[488]", "dec_uop[489]", "dec_uop[490]", "dec_uop[491]", "dec_uop[492]", "dec_uop[493]", "dec_uop[494]", "dec_uop[495]",
    "dec_uop[496]", "dec_uop[497]", "dec_uop[498]", "dec_uop[499]", "dec_uop[500]", "dec_uop[501]", "dec_uop[502]", "dec_uop[503]",
    "dec_uop[560]", "dec_uop[561]", "dec_uop[562]", "dec_uop[563]", "dec_uop[564]", "dec_uop[565]", "dec_uop[566]", "dec_uop[567]",
    "dec_uop[568]", "dec_uop[569]", "dec_uop[570]", "dec_uop[571]", "dec_uop[572]", "dec_uop[573]", "dec_uop[574]", "dec_uop[575]",
]

[[allow]]
what   = "unread_input"
reason = "CTRL has fields in bits 2:0 and CLEAR in bit 0 alone, so the other write data bits select nothing (the Anole-REN Interface, Section 7)"
names  = [
    "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
    "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers in each clock domain (the Anole-REN Interface, Section 8)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the resets reach the flip-flops directly (the Anole-REN Interface, Section 9), and they are held still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.control", "u_apb.request", "u_apb.u_counters.acknowledge", "u_reset_sync.stage"]
reason = "CTRL enables and the counter request enter the core domain, and the counter acknowledge and the core reset enter the APB domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_clear", "u_apb.request_index", "u_apb.u_counters.hold"]
reason = "the request's clear flag and counter index are held from before the synchronized request rises until it falls, and the hold register is held from its capture until the synchronized acknowledge has been seen"
