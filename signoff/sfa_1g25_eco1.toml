include = "signoff/sfa_1g25_eco1.limits.toml"
design = "design_sfa_1g25.json"
patience = 4

[files]
# equiv compares the ECO's netlist with the frozen one, scan included
synth = "build/sfa_1g25/final.v"
odb = "build/sfa_1g25_eco1/final.odb"
gds = "build/sfa_1g25_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["eco/sfa_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sfa_1g25_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and chains stitched after placement, so the frozen netlist has them; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.counters_req", "u_core_regs.counters_open", "u_core_regs.refresh_req", "u_core_regs.settings_ack", "u_ring.counters_ack", "u_ring.settings_req", "u_ring_reset_sync.released"]
reason = "request and acknowledge toggles of the settings and counter handshakes, the core's counter-open flag and the ring domain's last reset flop, each taken by a two-flop sfa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings"]
to = ["u_core_regs.settings", "u_core_regs.restart"]
reason = "the settings bus is held while settings_req crosses; the core takes it only in the cycle after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.counters"]
to = ["u_ring.copies"]
reason = "the counter bus is loaded only after the acknowledge crosses back and is then held; the ring copies it on the request toggle, taken through three flops, while the two-flop copy of the core's counter-open flag is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous reset pin into the three-flop sfa_reset_sync of core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "asynchronous reset pin into the three-flop sfa_reset_sync of ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_up_sync.stage1", "u_ring_up_sync.stage1"]
reason = "each reset pin is also taken by a two-flop sfa_sync of the other domain's clock, whose output only stops that domain's copies from the other while the pin is low"

# Netlist names
[[retimed]]
registers = ["u_col_fft.u_stage1.g_line.line_re*", "u_row_fft.u_stage1.g_line.line_re*", "u_row_fft.u_stage1.g_line.line_im*"]
reason = "synthesis maps words 8 to 14 of these stage-1 delay lines as one flattened register per line, named line_re[0][0] to line_re[0][111], which sign-off cannot pair with the RTL's words by name"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["rpt_data[44]", "rpt_data[45]", "rpt_data[46]"]
reason = "the report's hypothesis field is 0 when N_HYP is 1, since only hypothesis 0 is built"

# ECO 1 on the released final database
[frozen]
start = "build/sfa_1g25/final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Own checks, each on one of its deliberate faults
# Every build damages a built file of the copy in place, so that each check
# runs as sign-off runs it, on its usual input.
# Faults in the frozen design's build say ECO= on make's command line:
# under make signoff ECO=eco1, ECO reaches these commands through the
# environment and MAKEFLAGS, and would plant them in the ECO's build.
[[fault]]
name = "floorplan-pins"
build = "make plant-fault GRADE=sfa_1g25 ECO= FAULT=pins"
command = "make check-floorplan-final GRADE=sfa_1g25 ECO=eco1"
says = "FAIL pins"
needs = ["build/sfa_1g25/3_2_scan_stitch.odb", "build/sfa_1g25/2_3_tapcell.odb"]

[[fault]]
name = "vt-mix"
build = "make plant-fault GRADE=sfa_1g25 ECO=eco1 FAULT=vt-mix FAULT_STAGE=final"
command = "make vt-share GRADE=sfa_1g25 ECO=eco1"
says = "FAIL SLVT share"
needs = ["build/sfa_1g25_eco1/final.odb"]

[[fault]]
name = "scan-chain-7-SI"
build = "python3 tests/scan/break_chain.py build/sfa_1g25_eco1/final.v build/sfa_1g25_eco1/final.v --chain 7 --pin SI"
command = "make check-scan GRADE=sfa_1g25 ECO=eco1"
says = "SCAN FAIL chain 7"
needs = ["build/sfa_1g25_eco1/final.v"]
release = true

[[fault]]
name = "xprop-rpt_valid-reset"
build = "python3 tests/xprop/remove_reset.py build/sfa_1g25_eco1/final.v build/sfa_1g25_eco1/final.v --port rpt_valid"
command = "make check-xprop GRADE=sfa_1g25 ECO=eco1"
says = "XPROP FAIL rpt_valid unknown"
needs = ["build/sfa_1g25_eco1/final.v"]

[[fault]]
name = "views-fast-model"
build = "cp build/sfa_1g25_eco1/views/sfa_slow.lib build/sfa_1g25_eco1/views/sfa_fast.lib"
command = "make check-views GRADE=sfa_1g25 ECO=eco1"
says = "FAIL fast clock-to-output"
needs = ["build/sfa_1g25_eco1/views/*"]

[[fault]]
name = "views-sdc-source"
build = "sed -i '1i source /opt/signoff/sdc.tcl' build/sfa_1g25_eco1/views/sfa.sdc"
command = "make check-views GRADE=sfa_1g25 ECO=eco1"
says = "sources /opt/signoff/sdc.tcl"
needs = ["build/sfa_1g25_eco1/views/*"]

[[fault]]
name = "pins-moved"
build = "make plant-fault GRADE=sfa_1g25 ECO=eco1 FAULT=moved-pin FAULT_STAGE=final"
command = "make check-pins GRADE=sfa_1g25 ECO=eco1"
says = "FAIL pins and macros"
needs = ["build/sfa_1g25_eco1/final.odb"]
