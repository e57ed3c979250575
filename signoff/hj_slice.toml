include = "signoff/hj_slice.limits.toml"
design = "designs/hj_slice.json"

# The routed database; -D final_stage=eco judges the one after the ECO stage
[vars]
final_stage = "route"

[files]
synth = "build/slice/synth/netlist.v"
odb = "build/slice/$final_stage.odb"
gds = "build/slice/hj_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/hj_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the synthesized flops before placement, and the chains are stitched by location after it"

# Port budgets against the mean clock arrival. The minimum delays count no
# wire and cover the top's uncommon clock branches; the derivation is in the
# functional constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.010, 0.500]
output_ns = [-0.060, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.010, 2.5]
output_ns = [-0.060, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The top joins each M5 strap from M6 in nine rows 21.6 um apart, VDD at
# y = 10.8 + 21.6 k and VSS 1.08 um above it. The same points feed the
# slice's own drop analysis.
[power]
sources.VDD = [
  ["M5", 5.052, 10.80], ["M5", 5.052, 32.40], ["M5", 5.052, 54.00], ["M5", 5.052, 75.60], ["M5", 5.052, 97.20], ["M5", 5.052, 118.80], ["M5", 5.052, 140.40], ["M5", 5.052, 162.00], ["M5", 5.052, 183.60],
  ["M5", 15.852, 10.80], ["M5", 15.852, 32.40], ["M5", 15.852, 54.00], ["M5", 15.852, 75.60], ["M5", 15.852, 97.20], ["M5", 15.852, 118.80], ["M5", 15.852, 140.40], ["M5", 15.852, 162.00], ["M5", 15.852, 183.60],
  ["M5", 26.652, 10.80], ["M5", 26.652, 32.40], ["M5", 26.652, 54.00], ["M5", 26.652, 75.60], ["M5", 26.652, 97.20], ["M5", 26.652, 118.80], ["M5", 26.652, 140.40], ["M5", 26.652, 162.00], ["M5", 26.652, 183.60],
  ["M5", 37.452, 10.80], ["M5", 37.452, 32.40], ["M5", 37.452, 54.00], ["M5", 37.452, 75.60], ["M5", 37.452, 97.20], ["M5", 37.452, 118.80], ["M5", 37.452, 140.40], ["M5", 37.452, 162.00], ["M5", 37.452, 183.60],
  ["M5", 48.252, 10.80], ["M5", 48.252, 32.40], ["M5", 48.252, 54.00], ["M5", 48.252, 75.60], ["M5", 48.252, 97.20], ["M5", 48.252, 118.80], ["M5", 48.252, 140.40], ["M5", 48.252, 162.00], ["M5", 48.252, 183.60],
  ["M5", 59.052, 10.80], ["M5", 59.052, 32.40], ["M5", 59.052, 54.00], ["M5", 59.052, 75.60], ["M5", 59.052, 97.20], ["M5", 59.052, 118.80], ["M5", 59.052, 140.40], ["M5", 59.052, 162.00], ["M5", 59.052, 183.60],
  ["M5", 69.852, 10.80], ["M5", 69.852, 32.40], ["M5", 69.852, 54.00], ["M5", 69.852, 75.60], ["M5", 69.852, 97.20], ["M5", 69.852, 118.80], ["M5", 69.852, 140.40], ["M5", 69.852, 162.00], ["M5", 69.852, 183.60],
  ["M5", 80.652, 10.80], ["M5", 80.652, 32.40], ["M5", 80.652, 54.00], ["M5", 80.652, 75.60], ["M5", 80.652, 97.20], ["M5", 80.652, 118.80], ["M5", 80.652, 140.40], ["M5", 80.652, 162.00], ["M5", 80.652, 183.60],
  ["M5", 91.452, 10.80], ["M5", 91.452, 32.40], ["M5", 91.452, 54.00], ["M5", 91.452, 75.60], ["M5", 91.452, 97.20], ["M5", 91.452, 118.80], ["M5", 91.452, 140.40], ["M5", 91.452, 162.00], ["M5", 91.452, 183.60],
  ["M5", 102.252, 10.80], ["M5", 102.252, 32.40], ["M5", 102.252, 54.00], ["M5", 102.252, 75.60], ["M5", 102.252, 97.20], ["M5", 102.252, 118.80], ["M5", 102.252, 140.40], ["M5", 102.252, 162.00], ["M5", 102.252, 183.60],
]
sources.VSS = [
  ["M5", 4.860, 11.88], ["M5", 4.860, 33.48], ["M5", 4.860, 55.08], ["M5", 4.860, 76.68], ["M5", 4.860, 98.28], ["M5", 4.860, 119.88], ["M5", 4.860, 141.48], ["M5", 4.860, 163.08], ["M5", 4.860, 184.68],
  ["M5", 15.660, 11.88], ["M5", 15.660, 33.48], ["M5", 15.660, 55.08], ["M5", 15.660, 76.68], ["M5", 15.660, 98.28], ["M5", 15.660, 119.88], ["M5", 15.660, 141.48], ["M5", 15.660, 163.08], ["M5", 15.660, 184.68],
  ["M5", 26.460, 11.88], ["M5", 26.460, 33.48], ["M5", 26.460, 55.08], ["M5", 26.460, 76.68], ["M5", 26.460, 98.28], ["M5", 26.460, 119.88], ["M5", 26.460, 141.48], ["M5", 26.460, 163.08], ["M5", 26.460, 184.68],
  ["M5", 37.260, 11.88], ["M5", 37.260, 33.48], ["M5", 37.260, 55.08], ["M5", 37.260, 76.68], ["M5", 37.260, 98.28], ["M5", 37.260, 119.88], ["M5", 37.260, 141.48], ["M5", 37.260, 163.08], ["M5", 37.260, 184.68],
  ["M5", 48.060, 11.88], ["M5", 48.060, 33.48], ["M5", 48.060, 55.08], ["M5", 48.060, 76.68], ["M5", 48.060, 98.28], ["M5", 48.060, 119.88], ["M5", 48.060, 141.48], ["M5", 48.060, 163.08], ["M5", 48.060, 184.68],
  ["M5", 58.860, 11.88], ["M5", 58.860, 33.48], ["M5", 58.860, 55.08], ["M5", 58.860, 76.68], ["M5", 58.860, 98.28], ["M5", 58.860, 119.88], ["M5", 58.860, 141.48], ["M5", 58.860, 163.08], ["M5", 58.860, 184.68],
  ["M5", 69.660, 11.88], ["M5", 69.660, 33.48], ["M5", 69.660, 55.08], ["M5", 69.660, 76.68], ["M5", 69.660, 98.28], ["M5", 69.660, 119.88], ["M5", 69.660, 141.48], ["M5", 69.660, 163.08], ["M5", 69.660, 184.68],
  ["M5", 80.460, 11.88], ["M5", 80.460, 33.48], ["M5", 80.460, 55.08], ["M5", 80.460, 76.68], ["M5", 80.460, 98.28], ["M5", 80.460, 119.88], ["M5", 80.460, 141.48], ["M5", 80.460, 163.08], ["M5", 80.460, 184.68],
  ["M5", 91.260, 11.88], ["M5", 91.260, 33.48], ["M5", 91.260, 55.08], ["M5", 91.260, 76.68], ["M5", 91.260, 98.28], ["M5", 91.260, 119.88], ["M5", 91.260, 141.48], ["M5", 91.260, 163.08], ["M5", 91.260, 184.68],
  ["M5", 102.060, 11.88], ["M5", 102.060, 33.48], ["M5", 102.060, 55.08], ["M5", 102.060, 76.68], ["M5", 102.060, 98.28], ["M5", 102.060, 119.88], ["M5", 102.060, 141.48], ["M5", 102.060, 163.08], ["M5", 102.060, 184.68],
  ["M5", 112.860, 11.88], ["M5", 112.860, 33.48], ["M5", 112.860, 55.08], ["M5", 112.860, 76.68], ["M5", 112.860, 98.28], ["M5", 112.860, 119.88], ["M5", 112.860, 141.48], ["M5", 112.860, 163.08], ["M5", 112.860, 184.68],
]
