# ============================================================================
# vertex_grouper.toml: sign-off configuration of the vertex grouper
# ============================================================================

include = "signoff/vertex_grouper.limits.toml"
design  = "design.json"
patience = 4

# Built views
[files]
synth = "build/vertex_grouper/synth/synth.v"
odb   = "build/vertex_grouper/final/final.odb"
gds   = "build/vertex_grouper/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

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
