include = "signoff/hj_slice.limits.toml"
design = "designs/hj_slice.json"

# The database after the ECO stage; -D final_stage=route judges the one
# before it
[vars]
final_stage = "eco"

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

# The top joins each M5 strap from M6 in 19 rows 10.08 um apart, VSS at
# y = 2.52 + 10.08 k and VDD 5.04 um above it. The straps stand in pairs
# 10.7 um apart, VSS at x = 2.36 + 10.7 k and VDD 0.192 um east of it. The
# same points feed the slice's own drop analysis.
[power]
# The drop is judged at the slow corner, where the specification's targets stand
corner = "SS"
sources.VDD = [
  ["M5", 2.552, 7.56], ["M5", 2.552, 17.64], ["M5", 2.552, 27.72], ["M5", 2.552, 37.80], ["M5", 2.552, 47.88], ["M5", 2.552, 57.96], ["M5", 2.552, 68.04], ["M5", 2.552, 78.12], ["M5", 2.552, 88.20], ["M5", 2.552, 98.28], ["M5", 2.552, 108.36], ["M5", 2.552, 118.44], ["M5", 2.552, 128.52], ["M5", 2.552, 138.60], ["M5", 2.552, 148.68], ["M5", 2.552, 158.76], ["M5", 2.552, 168.84], ["M5", 2.552, 178.92], ["M5", 2.552, 189.00],
  ["M5", 13.252, 7.56], ["M5", 13.252, 17.64], ["M5", 13.252, 27.72], ["M5", 13.252, 37.80], ["M5", 13.252, 47.88], ["M5", 13.252, 57.96], ["M5", 13.252, 68.04], ["M5", 13.252, 78.12], ["M5", 13.252, 88.20], ["M5", 13.252, 98.28], ["M5", 13.252, 108.36], ["M5", 13.252, 118.44], ["M5", 13.252, 128.52], ["M5", 13.252, 138.60], ["M5", 13.252, 148.68], ["M5", 13.252, 158.76], ["M5", 13.252, 168.84], ["M5", 13.252, 178.92], ["M5", 13.252, 189.00],
  ["M5", 23.952, 7.56], ["M5", 23.952, 17.64], ["M5", 23.952, 27.72], ["M5", 23.952, 37.80], ["M5", 23.952, 47.88], ["M5", 23.952, 57.96], ["M5", 23.952, 68.04], ["M5", 23.952, 78.12], ["M5", 23.952, 88.20], ["M5", 23.952, 98.28], ["M5", 23.952, 108.36], ["M5", 23.952, 118.44], ["M5", 23.952, 128.52], ["M5", 23.952, 138.60], ["M5", 23.952, 148.68], ["M5", 23.952, 158.76], ["M5", 23.952, 168.84], ["M5", 23.952, 178.92], ["M5", 23.952, 189.00],
  ["M5", 34.652, 7.56], ["M5", 34.652, 17.64], ["M5", 34.652, 27.72], ["M5", 34.652, 37.80], ["M5", 34.652, 47.88], ["M5", 34.652, 57.96], ["M5", 34.652, 68.04], ["M5", 34.652, 78.12], ["M5", 34.652, 88.20], ["M5", 34.652, 98.28], ["M5", 34.652, 108.36], ["M5", 34.652, 118.44], ["M5", 34.652, 128.52], ["M5", 34.652, 138.60], ["M5", 34.652, 148.68], ["M5", 34.652, 158.76], ["M5", 34.652, 168.84], ["M5", 34.652, 178.92], ["M5", 34.652, 189.00],
  ["M5", 45.352, 7.56], ["M5", 45.352, 17.64], ["M5", 45.352, 27.72], ["M5", 45.352, 37.80], ["M5", 45.352, 47.88], ["M5", 45.352, 57.96], ["M5", 45.352, 68.04], ["M5", 45.352, 78.12], ["M5", 45.352, 88.20], ["M5", 45.352, 98.28], ["M5", 45.352, 108.36], ["M5", 45.352, 118.44], ["M5", 45.352, 128.52], ["M5", 45.352, 138.60], ["M5", 45.352, 148.68], ["M5", 45.352, 158.76], ["M5", 45.352, 168.84], ["M5", 45.352, 178.92], ["M5", 45.352, 189.00],
  ["M5", 56.052, 7.56], ["M5", 56.052, 17.64], ["M5", 56.052, 27.72], ["M5", 56.052, 37.80], ["M5", 56.052, 47.88], ["M5", 56.052, 57.96], ["M5", 56.052, 68.04], ["M5", 56.052, 78.12], ["M5", 56.052, 88.20], ["M5", 56.052, 98.28], ["M5", 56.052, 108.36], ["M5", 56.052, 118.44], ["M5", 56.052, 128.52], ["M5", 56.052, 138.60], ["M5", 56.052, 148.68], ["M5", 56.052, 158.76], ["M5", 56.052, 168.84], ["M5", 56.052, 178.92], ["M5", 56.052, 189.00],
  ["M5", 66.752, 7.56], ["M5", 66.752, 17.64], ["M5", 66.752, 27.72], ["M5", 66.752, 37.80], ["M5", 66.752, 47.88], ["M5", 66.752, 57.96], ["M5", 66.752, 68.04], ["M5", 66.752, 78.12], ["M5", 66.752, 88.20], ["M5", 66.752, 98.28], ["M5", 66.752, 108.36], ["M5", 66.752, 118.44], ["M5", 66.752, 128.52], ["M5", 66.752, 138.60], ["M5", 66.752, 148.68], ["M5", 66.752, 158.76], ["M5", 66.752, 168.84], ["M5", 66.752, 178.92], ["M5", 66.752, 189.00],
  ["M5", 77.452, 7.56], ["M5", 77.452, 17.64], ["M5", 77.452, 27.72], ["M5", 77.452, 37.80], ["M5", 77.452, 47.88], ["M5", 77.452, 57.96], ["M5", 77.452, 68.04], ["M5", 77.452, 78.12], ["M5", 77.452, 88.20], ["M5", 77.452, 98.28], ["M5", 77.452, 108.36], ["M5", 77.452, 118.44], ["M5", 77.452, 128.52], ["M5", 77.452, 138.60], ["M5", 77.452, 148.68], ["M5", 77.452, 158.76], ["M5", 77.452, 168.84], ["M5", 77.452, 178.92], ["M5", 77.452, 189.00],
  ["M5", 88.152, 7.56], ["M5", 88.152, 17.64], ["M5", 88.152, 27.72], ["M5", 88.152, 37.80], ["M5", 88.152, 47.88], ["M5", 88.152, 57.96], ["M5", 88.152, 68.04], ["M5", 88.152, 78.12], ["M5", 88.152, 88.20], ["M5", 88.152, 98.28], ["M5", 88.152, 108.36], ["M5", 88.152, 118.44], ["M5", 88.152, 128.52], ["M5", 88.152, 138.60], ["M5", 88.152, 148.68], ["M5", 88.152, 158.76], ["M5", 88.152, 168.84], ["M5", 88.152, 178.92], ["M5", 88.152, 189.00],
  ["M5", 98.852, 7.56], ["M5", 98.852, 17.64], ["M5", 98.852, 27.72], ["M5", 98.852, 37.80], ["M5", 98.852, 47.88], ["M5", 98.852, 57.96], ["M5", 98.852, 68.04], ["M5", 98.852, 78.12], ["M5", 98.852, 88.20], ["M5", 98.852, 98.28], ["M5", 98.852, 108.36], ["M5", 98.852, 118.44], ["M5", 98.852, 128.52], ["M5", 98.852, 138.60], ["M5", 98.852, 148.68], ["M5", 98.852, 158.76], ["M5", 98.852, 168.84], ["M5", 98.852, 178.92], ["M5", 98.852, 189.00],
  ["M5", 109.552, 7.56], ["M5", 109.552, 17.64], ["M5", 109.552, 27.72], ["M5", 109.552, 37.80], ["M5", 109.552, 47.88], ["M5", 109.552, 57.96], ["M5", 109.552, 68.04], ["M5", 109.552, 78.12], ["M5", 109.552, 88.20], ["M5", 109.552, 98.28], ["M5", 109.552, 108.36], ["M5", 109.552, 118.44], ["M5", 109.552, 128.52], ["M5", 109.552, 138.60], ["M5", 109.552, 148.68], ["M5", 109.552, 158.76], ["M5", 109.552, 168.84], ["M5", 109.552, 178.92], ["M5", 109.552, 189.00],
]
sources.VSS = [
  ["M5", 2.360, 2.52], ["M5", 2.360, 12.60], ["M5", 2.360, 22.68], ["M5", 2.360, 32.76], ["M5", 2.360, 42.84], ["M5", 2.360, 52.92], ["M5", 2.360, 63.00], ["M5", 2.360, 73.08], ["M5", 2.360, 83.16], ["M5", 2.360, 93.24], ["M5", 2.360, 103.32], ["M5", 2.360, 113.40], ["M5", 2.360, 123.48], ["M5", 2.360, 133.56], ["M5", 2.360, 143.64], ["M5", 2.360, 153.72], ["M5", 2.360, 163.80], ["M5", 2.360, 173.88], ["M5", 2.360, 183.96],
  ["M5", 13.060, 2.52], ["M5", 13.060, 12.60], ["M5", 13.060, 22.68], ["M5", 13.060, 32.76], ["M5", 13.060, 42.84], ["M5", 13.060, 52.92], ["M5", 13.060, 63.00], ["M5", 13.060, 73.08], ["M5", 13.060, 83.16], ["M5", 13.060, 93.24], ["M5", 13.060, 103.32], ["M5", 13.060, 113.40], ["M5", 13.060, 123.48], ["M5", 13.060, 133.56], ["M5", 13.060, 143.64], ["M5", 13.060, 153.72], ["M5", 13.060, 163.80], ["M5", 13.060, 173.88], ["M5", 13.060, 183.96],
  ["M5", 23.760, 2.52], ["M5", 23.760, 12.60], ["M5", 23.760, 22.68], ["M5", 23.760, 32.76], ["M5", 23.760, 42.84], ["M5", 23.760, 52.92], ["M5", 23.760, 63.00], ["M5", 23.760, 73.08], ["M5", 23.760, 83.16], ["M5", 23.760, 93.24], ["M5", 23.760, 103.32], ["M5", 23.760, 113.40], ["M5", 23.760, 123.48], ["M5", 23.760, 133.56], ["M5", 23.760, 143.64], ["M5", 23.760, 153.72], ["M5", 23.760, 163.80], ["M5", 23.760, 173.88], ["M5", 23.760, 183.96],
  ["M5", 34.460, 2.52], ["M5", 34.460, 12.60], ["M5", 34.460, 22.68], ["M5", 34.460, 32.76], ["M5", 34.460, 42.84], ["M5", 34.460, 52.92], ["M5", 34.460, 63.00], ["M5", 34.460, 73.08], ["M5", 34.460, 83.16], ["M5", 34.460, 93.24], ["M5", 34.460, 103.32], ["M5", 34.460, 113.40], ["M5", 34.460, 123.48], ["M5", 34.460, 133.56], ["M5", 34.460, 143.64], ["M5", 34.460, 153.72], ["M5", 34.460, 163.80], ["M5", 34.460, 173.88], ["M5", 34.460, 183.96],
  ["M5", 45.160, 2.52], ["M5", 45.160, 12.60], ["M5", 45.160, 22.68], ["M5", 45.160, 32.76], ["M5", 45.160, 42.84], ["M5", 45.160, 52.92], ["M5", 45.160, 63.00], ["M5", 45.160, 73.08], ["M5", 45.160, 83.16], ["M5", 45.160, 93.24], ["M5", 45.160, 103.32], ["M5", 45.160, 113.40], ["M5", 45.160, 123.48], ["M5", 45.160, 133.56], ["M5", 45.160, 143.64], ["M5", 45.160, 153.72], ["M5", 45.160, 163.80], ["M5", 45.160, 173.88], ["M5", 45.160, 183.96],
  ["M5", 55.860, 2.52], ["M5", 55.860, 12.60], ["M5", 55.860, 22.68], ["M5", 55.860, 32.76], ["M5", 55.860, 42.84], ["M5", 55.860, 52.92], ["M5", 55.860, 63.00], ["M5", 55.860, 73.08], ["M5", 55.860, 83.16], ["M5", 55.860, 93.24], ["M5", 55.860, 103.32], ["M5", 55.860, 113.40], ["M5", 55.860, 123.48], ["M5", 55.860, 133.56], ["M5", 55.860, 143.64], ["M5", 55.860, 153.72], ["M5", 55.860, 163.80], ["M5", 55.860, 173.88], ["M5", 55.860, 183.96],
  ["M5", 66.560, 2.52], ["M5", 66.560, 12.60], ["M5", 66.560, 22.68], ["M5", 66.560, 32.76], ["M5", 66.560, 42.84], ["M5", 66.560, 52.92], ["M5", 66.560, 63.00], ["M5", 66.560, 73.08], ["M5", 66.560, 83.16], ["M5", 66.560, 93.24], ["M5", 66.560, 103.32], ["M5", 66.560, 113.40], ["M5", 66.560, 123.48], ["M5", 66.560, 133.56], ["M5", 66.560, 143.64], ["M5", 66.560, 153.72], ["M5", 66.560, 163.80], ["M5", 66.560, 173.88], ["M5", 66.560, 183.96],
  ["M5", 77.260, 2.52], ["M5", 77.260, 12.60], ["M5", 77.260, 22.68], ["M5", 77.260, 32.76], ["M5", 77.260, 42.84], ["M5", 77.260, 52.92], ["M5", 77.260, 63.00], ["M5", 77.260, 73.08], ["M5", 77.260, 83.16], ["M5", 77.260, 93.24], ["M5", 77.260, 103.32], ["M5", 77.260, 113.40], ["M5", 77.260, 123.48], ["M5", 77.260, 133.56], ["M5", 77.260, 143.64], ["M5", 77.260, 153.72], ["M5", 77.260, 163.80], ["M5", 77.260, 173.88], ["M5", 77.260, 183.96],
  ["M5", 87.960, 2.52], ["M5", 87.960, 12.60], ["M5", 87.960, 22.68], ["M5", 87.960, 32.76], ["M5", 87.960, 42.84], ["M5", 87.960, 52.92], ["M5", 87.960, 63.00], ["M5", 87.960, 73.08], ["M5", 87.960, 83.16], ["M5", 87.960, 93.24], ["M5", 87.960, 103.32], ["M5", 87.960, 113.40], ["M5", 87.960, 123.48], ["M5", 87.960, 133.56], ["M5", 87.960, 143.64], ["M5", 87.960, 153.72], ["M5", 87.960, 163.80], ["M5", 87.960, 173.88], ["M5", 87.960, 183.96],
  ["M5", 98.660, 2.52], ["M5", 98.660, 12.60], ["M5", 98.660, 22.68], ["M5", 98.660, 32.76], ["M5", 98.660, 42.84], ["M5", 98.660, 52.92], ["M5", 98.660, 63.00], ["M5", 98.660, 73.08], ["M5", 98.660, 83.16], ["M5", 98.660, 93.24], ["M5", 98.660, 103.32], ["M5", 98.660, 113.40], ["M5", 98.660, 123.48], ["M5", 98.660, 133.56], ["M5", 98.660, 143.64], ["M5", 98.660, 153.72], ["M5", 98.660, 163.80], ["M5", 98.660, 173.88], ["M5", 98.660, 183.96],
  ["M5", 109.360, 2.52], ["M5", 109.360, 12.60], ["M5", 109.360, 22.68], ["M5", 109.360, 32.76], ["M5", 109.360, 42.84], ["M5", 109.360, 52.92], ["M5", 109.360, 63.00], ["M5", 109.360, 73.08], ["M5", 109.360, 83.16], ["M5", 109.360, 93.24], ["M5", 109.360, 103.32], ["M5", 109.360, 113.40], ["M5", 109.360, 123.48], ["M5", 109.360, 133.56], ["M5", 109.360, 143.64], ["M5", 109.360, 153.72], ["M5", 109.360, 163.80], ["M5", 109.360, 173.88], ["M5", 109.360, 183.96],
]
