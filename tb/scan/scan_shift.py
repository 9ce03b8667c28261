# ============================================================================
# scan_shift.py: scan shift simulation of the final netlist
# ============================================================================

import collections
import os
import re
import subprocess
import sys

netlist, chain_file, work = sys.argv[1:4]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
os.makedirs(work, exist_ok=True)

# ============================================================================
# Expected chain lengths, from the stitching
# ============================================================================

lengths = collections.Counter()
with open(chain_file) as handle:
    next(handle)
    for line in handle:
        lengths[int(line.split("\t")[0])] += 1
lengths_file = os.path.join(work, "lengths.txt")
with open(lengths_file, "w") as handle:
    for chain in range(16):
        handle.write(f"{lengths[chain]}\n")

# ============================================================================
# Cell models
# ============================================================================

# The kit's behavioural models are written for its RVT cells; the netlist
# uses LVT and SLVT, which share their function. Its flip-flops are tables
# that update outside the nonblocking region, which races the clock tree in
# a netlist without delays, so the flip-flops used here are modelled below.
combinational = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
sources = []
for flavour in ("L", "SL"):
    target = os.path.join(work, f"cells_{flavour}.v")
    with open(target, "w") as output:
        for name in combinational:
            with open(os.path.join(models, name)) as handle:
                output.write(handle.read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            output.write("\n")
        for size in (1, 2, 3, 4):
            output.write(f"""
module SDFHx{size}_ASAP7_75t_{flavour} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
""")
        for size in (1, 2, 3):
            output.write(f"""
module DFFHQNx{size}_ASAP7_75t_{flavour} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= !D;
endmodule
""")
        # The clock gate's model, for each flavour: the ECO's hold repair can
        # swap a gate from L to SL
        with open(os.path.join(root, "tb", "ICGx1_ASAP7_75t_L.v")) as handle:
            output.write(handle.read().replace("module ICGx1_ASAP7_75t_L ",
                                               f"module ICGx1_ASAP7_75t_{flavour} "))
    sources.append(target)

# Memories are outside the chains: their ports alone
stubs = os.path.join(work, "memories.v")
with open(stubs, "w") as output:
    for name in ("fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"):
        with open(os.path.join(root, "sim", f"{name}.sv")) as handle:
            header = re.search(r"module\s+\w+\s*\(.*?\);", handle.read(), re.S).group(0)
        output.write(f"{header}\nendmodule\n\n")
sources.append(stubs)

# ============================================================================
# Simulation
# ============================================================================

program = os.path.join(work, "scan_shift.vvp")
bench = os.path.join(root, "tb", "scan", "scan_shift_tb.sv")
subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, bench, netlist] + sources,
               check=True)
run = subprocess.run(["vvp", "-n", program, f"+lengths={lengths_file}"],
                     capture_output=True, text=True)
with open(os.path.join(work, "scan_shift.log"), "w") as handle:
    handle.write(run.stdout + run.stderr)
print(run.stdout + run.stderr, end="")

passed = run.returncode == 0 and re.search(r"^scan shift: PASS", run.stdout, re.M)
sys.exit(0 if passed else 1)
