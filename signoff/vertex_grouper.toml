# ============================================================================
# vertex_grouper.toml: sign-off configuration of the vertex grouper
# ============================================================================

include = "signoff/vertex_grouper.limits.toml"
design  = "design.json"
patience = 4

# Built views: release 1.6, the functional ECO on release 1.5's layout, and
# the synthesis of the changed RTL
[files]
synth = "build/vertex_grouper/status_synth/synth.v"
odb   = "build/vertex_grouper/status_eco/final/final.odb"
gds   = "build/vertex_grouper/status_eco/final/final.gds"

# ============================================================================
# Functional ECO
# ============================================================================

# Release 1.6 is a functional ECO on release 1.5's final database, itself one
# on release 1.4's. The cells under except are the gates and two hold buffers
# that fed only the old next state of registers/response_data[1] and [2],
# which the plan removes. They and the goals below are from the plan on release
# 1.4's global-route database (run SP2), whose netlist in these modules is
# release 1.5's final one but for threshold swaps; the stage's own plan on
# release 1.5's final database gives the figures that hold. Fill taken out
# beside the new cells and put back is not a cell of the netlist.
[frozen]
start  = "build/vertex_grouper/function_eco/final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["registers._1374_", "registers._1375_", "registers._1376_", "registers._1377_", "registers._1378_",
          "registers._1381_", "registers._1382_", "registers._1383_", "registers._1384_", "registers.hold18650",
          "registers.hold21850"]
reason = "dead cells of the two STATUS bits whose next state the ECO changes, removed by it"

# The patch plan: 14 new cells, no cell moved, and 50 nets whose wires change
# (14 new, 25 base nets with a pin added or removed, the 11 dead cells'
# outputs removed)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 14

[[goal]]
figure = "nets_rerouted"
max    = 50

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# Scan chains are stitched after placement, onto ports that the RTL ties off
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before placement and chained after it"

# Memory power for the drop analysis, as the specification gives it
[power]
macro_mw.fakeram7_128x64    = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64  = 1.5

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each raw reset enters two-flop synchronisers only, the core's also one into cfg_clk that blocks the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["register_port.request_level", "registers.response_level", "core_reset.core_in_reset"]
reason = "handshake levels and the core reset window, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["register_port.request_write", "register_port.request_address", "register_port.request_data"]
reason = "request word held from launch until the synchronised response returns"

[[crossing]]
scheme = "qualified"
from   = ["registers.response_data"]
reason = "response word held from the response level until the next request is seen"

# Memories, with the project's own simulation models
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ============================================================================
# Coverage exclusions
# ============================================================================

[[coverage.exclude]]
module = "loader"
text   = ["if (pop && skid_count == 2'd2 && taken)"]
reason = "track_ready counts the beat in flight, so no beat is taken while both skid entries are full"

[[coverage.exclude]]
module = "result_formatter"
text   = ["state <= track_total != 9'd0 ? ASSOCIATION : FINISH"]
reason = "a vertex holds at least two tracks, so an event with vertex records never has a track count of zero"

# ============================================================================
# Idle clock gates
# ============================================================================

# The watch of the gate cells reaches inside the design, so it has a bench
# build of its own
[[extra_bench]]
top      = "vertex_grouper_tb"
files    = ["sim/fakeram7_128x64.sv", "sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv", "tb/vertex_grouper_tb.sv"]
defines  = ["IDLE_GATE_WATCH"]
plusargs = ["+test=workload", "+test=framing", "+test=reset_both"]
