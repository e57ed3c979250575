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

# The top joins each M5 strap from M6 in 19 rows 10.08 um apart, VSS at
# y = 2.52 + 10.08 k and VDD 5.04 um above it. The same points feed the
# slice's own drop analysis.
[power]
sources.VDD = [
  ["M5", 5.052, 7.56], ["M5", 5.052, 17.64], ["M5", 5.052, 27.72], ["M5", 5.052, 37.80], ["M5", 5.052, 47.88], ["M5", 5.052, 57.96], ["M5", 5.052, 68.04], ["M5", 5.052, 78.12], ["M5", 5.052, 88.20], ["M5", 5.052, 98.28], ["M5", 5.052, 108.36], ["M5", 5.052, 118.44], ["M5", 5.052, 128.52], ["M5", 5.052, 138.60], ["M5", 5.052, 148.68], ["M5", 5.052, 158.76], ["M5", 5.052, 168.84], ["M5", 5.052, 178.92], ["M5", 5.052, 189.00],
  ["M5", 15.852, 7.56], ["M5", 15.852, 17.64], ["M5", 15.852, 27.72], ["M5", 15.852, 37.80], ["M5", 15.852, 47.88], ["M5", 15.852, 57.96], ["M5", 15.852, 68.04], ["M5", 15.852, 78.12], ["M5", 15.852, 88.20], ["M5", 15.852, 98.28], ["M5", 15.852, 108.36], ["M5", 15.852, 118.44], ["M5", 15.852, 128.52], ["M5", 15.852, 138.60], ["M5", 15.852, 148.68], ["M5", 15.852, 158.76], ["M5", 15.852, 168.84], ["M5", 15.852, 178.92], ["M5", 15.852, 189.00],
  ["M5", 26.652, 7.56], ["M5", 26.652, 17.64], ["M5", 26.652, 27.72], ["M5", 26.652, 37.80], ["M5", 26.652, 47.88], ["M5", 26.652, 57.96], ["M5", 26.652, 68.04], ["M5", 26.652, 78.12], ["M5", 26.652, 88.20], ["M5", 26.652, 98.28], ["M5", 26.652, 108.36], ["M5", 26.652, 118.44], ["M5", 26.652, 128.52], ["M5", 26.652, 138.60], ["M5", 26.652, 148.68], ["M5", 26.652, 158.76], ["M5", 26.652, 168.84], ["M5", 26.652, 178.92], ["M5", 26.652, 189.00],
  ["M5", 37.452, 7.56], ["M5", 37.452, 17.64], ["M5", 37.452, 27.72], ["M5", 37.452, 37.80], ["M5", 37.452, 47.88], ["M5", 37.452, 57.96], ["M5", 37.452, 68.04], ["M5", 37.452, 78.12], ["M5", 37.452, 88.20], ["M5", 37.452, 98.28], ["M5", 37.452, 108.36], ["M5", 37.452, 118.44], ["M5", 37.452, 128.52], ["M5", 37.452, 138.60], ["M5", 37.452, 148.68], ["M5", 37.452, 158.76], ["M5", 37.452, 168.84], ["M5", 37.452, 178.92], ["M5", 37.452, 189.00],
  ["M5", 48.252, 7.56], ["M5", 48.252, 17.64], ["M5", 48.252, 27.72], ["M5", 48.252, 37.80], ["M5", 48.252, 47.88], ["M5", 48.252, 57.96], ["M5", 48.252, 68.04], ["M5", 48.252, 78.12], ["M5", 48.252, 88.20], ["M5", 48.252, 98.28], ["M5", 48.252, 108.36], ["M5", 48.252, 118.44], ["M5", 48.252, 128.52], ["M5", 48.252, 138.60], ["M5", 48.252, 148.68], ["M5", 48.252, 158.76], ["M5", 48.252, 168.84], ["M5", 48.252, 178.92], ["M5", 48.252, 189.00],
  ["M5", 59.052, 7.56], ["M5", 59.052, 17.64], ["M5", 59.052, 27.72], ["M5", 59.052, 37.80], ["M5", 59.052, 47.88], ["M5", 59.052, 57.96], ["M5", 59.052, 68.04], ["M5", 59.052, 78.12], ["M5", 59.052, 88.20], ["M5", 59.052, 98.28], ["M5", 59.052, 108.36], ["M5", 59.052, 118.44], ["M5", 59.052, 128.52], ["M5", 59.052, 138.60], ["M5", 59.052, 148.68], ["M5", 59.052, 158.76], ["M5", 59.052, 168.84], ["M5", 59.052, 178.92], ["M5", 59.052, 189.00],
  ["M5", 69.852, 7.56], ["M5", 69.852, 17.64], ["M5", 69.852, 27.72], ["M5", 69.852, 37.80], ["M5", 69.852, 47.88], ["M5", 69.852, 57.96], ["M5", 69.852, 68.04], ["M5", 69.852, 78.12], ["M5", 69.852, 88.20], ["M5", 69.852, 98.28], ["M5", 69.852, 108.36], ["M5", 69.852, 118.44], ["M5", 69.852, 128.52], ["M5", 69.852, 138.60], ["M5", 69.852, 148.68], ["M5", 69.852, 158.76], ["M5", 69.852, 168.84], ["M5", 69.852, 178.92], ["M5", 69.852, 189.00],
  ["M5", 80.652, 7.56], ["M5", 80.652, 17.64], ["M5", 80.652, 27.72], ["M5", 80.652, 37.80], ["M5", 80.652, 47.88], ["M5", 80.652, 57.96], ["M5", 80.652, 68.04], ["M5", 80.652, 78.12], ["M5", 80.652, 88.20], ["M5", 80.652, 98.28], ["M5", 80.652, 108.36], ["M5", 80.652, 118.44], ["M5", 80.652, 128.52], ["M5", 80.652, 138.60], ["M5", 80.652, 148.68], ["M5", 80.652, 158.76], ["M5", 80.652, 168.84], ["M5", 80.652, 178.92], ["M5", 80.652, 189.00],
  ["M5", 91.452, 7.56], ["M5", 91.452, 17.64], ["M5", 91.452, 27.72], ["M5", 91.452, 37.80], ["M5", 91.452, 47.88], ["M5", 91.452, 57.96], ["M5", 91.452, 68.04], ["M5", 91.452, 78.12], ["M5", 91.452, 88.20], ["M5", 91.452, 98.28], ["M5", 91.452, 108.36], ["M5", 91.452, 118.44], ["M5", 91.452, 128.52], ["M5", 91.452, 138.60], ["M5", 91.452, 148.68], ["M5", 91.452, 158.76], ["M5", 91.452, 168.84], ["M5", 91.452, 178.92], ["M5", 91.452, 189.00],
  ["M5", 102.252, 7.56], ["M5", 102.252, 17.64], ["M5", 102.252, 27.72], ["M5", 102.252, 37.80], ["M5", 102.252, 47.88], ["M5", 102.252, 57.96], ["M5", 102.252, 68.04], ["M5", 102.252, 78.12], ["M5", 102.252, 88.20], ["M5", 102.252, 98.28], ["M5", 102.252, 108.36], ["M5", 102.252, 118.44], ["M5", 102.252, 128.52], ["M5", 102.252, 138.60], ["M5", 102.252, 148.68], ["M5", 102.252, 158.76], ["M5", 102.252, 168.84], ["M5", 102.252, 178.92], ["M5", 102.252, 189.00],
]
sources.VSS = [
  ["M5", 4.860, 2.52], ["M5", 4.860, 12.60], ["M5", 4.860, 22.68], ["M5", 4.860, 32.76], ["M5", 4.860, 42.84], ["M5", 4.860, 52.92], ["M5", 4.860, 63.00], ["M5", 4.860, 73.08], ["M5", 4.860, 83.16], ["M5", 4.860, 93.24], ["M5", 4.860, 103.32], ["M5", 4.860, 113.40], ["M5", 4.860, 123.48], ["M5", 4.860, 133.56], ["M5", 4.860, 143.64], ["M5", 4.860, 153.72], ["M5", 4.860, 163.80], ["M5", 4.860, 173.88], ["M5", 4.860, 183.96],
  ["M5", 15.660, 2.52], ["M5", 15.660, 12.60], ["M5", 15.660, 22.68], ["M5", 15.660, 32.76], ["M5", 15.660, 42.84], ["M5", 15.660, 52.92], ["M5", 15.660, 63.00], ["M5", 15.660, 73.08], ["M5", 15.660, 83.16], ["M5", 15.660, 93.24], ["M5", 15.660, 103.32], ["M5", 15.660, 113.40], ["M5", 15.660, 123.48], ["M5", 15.660, 133.56], ["M5", 15.660, 143.64], ["M5", 15.660, 153.72], ["M5", 15.660, 163.80], ["M5", 15.660, 173.88], ["M5", 15.660, 183.96],
  ["M5", 26.460, 2.52], ["M5", 26.460, 12.60], ["M5", 26.460, 22.68], ["M5", 26.460, 32.76], ["M5", 26.460, 42.84], ["M5", 26.460, 52.92], ["M5", 26.460, 63.00], ["M5", 26.460, 73.08], ["M5", 26.460, 83.16], ["M5", 26.460, 93.24], ["M5", 26.460, 103.32], ["M5", 26.460, 113.40], ["M5", 26.460, 123.48], ["M5", 26.460, 133.56], ["M5", 26.460, 143.64], ["M5", 26.460, 153.72], ["M5", 26.460, 163.80], ["M5", 26.460, 173.88], ["M5", 26.460, 183.96],
  ["M5", 37.260, 2.52], ["M5", 37.260, 12.60], ["M5", 37.260, 22.68], ["M5", 37.260, 32.76], ["M5", 37.260, 42.84], ["M5", 37.260, 52.92], ["M5", 37.260, 63.00], ["M5", 37.260, 73.08], ["M5", 37.260, 83.16], ["M5", 37.260, 93.24], ["M5", 37.260, 103.32], ["M5", 37.260, 113.40], ["M5", 37.260, 123.48], ["M5", 37.260, 133.56], ["M5", 37.260, 143.64], ["M5", 37.260, 153.72], ["M5", 37.260, 163.80], ["M5", 37.260, 173.88], ["M5", 37.260, 183.96],
  ["M5", 48.060, 2.52], ["M5", 48.060, 12.60], ["M5", 48.060, 22.68], ["M5", 48.060, 32.76], ["M5", 48.060, 42.84], ["M5", 48.060, 52.92], ["M5", 48.060, 63.00], ["M5", 48.060, 73.08], ["M5", 48.060, 83.16], ["M5", 48.060, 93.24], ["M5", 48.060, 103.32], ["M5", 48.060, 113.40], ["M5", 48.060, 123.48], ["M5", 48.060, 133.56], ["M5", 48.060, 143.64], ["M5", 48.060, 153.72], ["M5", 48.060, 163.80], ["M5", 48.060, 173.88], ["M5", 48.060, 183.96],
  ["M5", 58.860, 2.52], ["M5", 58.860, 12.60], ["M5", 58.860, 22.68], ["M5", 58.860, 32.76], ["M5", 58.860, 42.84], ["M5", 58.860, 52.92], ["M5", 58.860, 63.00], ["M5", 58.860, 73.08], ["M5", 58.860, 83.16], ["M5", 58.860, 93.24], ["M5", 58.860, 103.32], ["M5", 58.860, 113.40], ["M5", 58.860, 123.48], ["M5", 58.860, 133.56], ["M5", 58.860, 143.64], ["M5", 58.860, 153.72], ["M5", 58.860, 163.80], ["M5", 58.860, 173.88], ["M5", 58.860, 183.96],
  ["M5", 69.660, 2.52], ["M5", 69.660, 12.60], ["M5", 69.660, 22.68], ["M5", 69.660, 32.76], ["M5", 69.660, 42.84], ["M5", 69.660, 52.92], ["M5", 69.660, 63.00], ["M5", 69.660, 73.08], ["M5", 69.660, 83.16], ["M5", 69.660, 93.24], ["M5", 69.660, 103.32], ["M5", 69.660, 113.40], ["M5", 69.660, 123.48], ["M5", 69.660, 133.56], ["M5", 69.660, 143.64], ["M5", 69.660, 153.72], ["M5", 69.660, 163.80], ["M5", 69.660, 173.88], ["M5", 69.660, 183.96],
  ["M5", 80.460, 2.52], ["M5", 80.460, 12.60], ["M5", 80.460, 22.68], ["M5", 80.460, 32.76], ["M5", 80.460, 42.84], ["M5", 80.460, 52.92], ["M5", 80.460, 63.00], ["M5", 80.460, 73.08], ["M5", 80.460, 83.16], ["M5", 80.460, 93.24], ["M5", 80.460, 103.32], ["M5", 80.460, 113.40], ["M5", 80.460, 123.48], ["M5", 80.460, 133.56], ["M5", 80.460, 143.64], ["M5", 80.460, 153.72], ["M5", 80.460, 163.80], ["M5", 80.460, 173.88], ["M5", 80.460, 183.96],
  ["M5", 91.260, 2.52], ["M5", 91.260, 12.60], ["M5", 91.260, 22.68], ["M5", 91.260, 32.76], ["M5", 91.260, 42.84], ["M5", 91.260, 52.92], ["M5", 91.260, 63.00], ["M5", 91.260, 73.08], ["M5", 91.260, 83.16], ["M5", 91.260, 93.24], ["M5", 91.260, 103.32], ["M5", 91.260, 113.40], ["M5", 91.260, 123.48], ["M5", 91.260, 133.56], ["M5", 91.260, 143.64], ["M5", 91.260, 153.72], ["M5", 91.260, 163.80], ["M5", 91.260, 173.88], ["M5", 91.260, 183.96],
  ["M5", 102.060, 2.52], ["M5", 102.060, 12.60], ["M5", 102.060, 22.68], ["M5", 102.060, 32.76], ["M5", 102.060, 42.84], ["M5", 102.060, 52.92], ["M5", 102.060, 63.00], ["M5", 102.060, 73.08], ["M5", 102.060, 83.16], ["M5", 102.060, 93.24], ["M5", 102.060, 103.32], ["M5", 102.060, 113.40], ["M5", 102.060, 123.48], ["M5", 102.060, 133.56], ["M5", 102.060, 143.64], ["M5", 102.060, 153.72], ["M5", 102.060, 163.80], ["M5", 102.060, 173.88], ["M5", 102.060, 183.96],
  ["M5", 112.860, 2.52], ["M5", 112.860, 12.60], ["M5", 112.860, 22.68], ["M5", 112.860, 32.76], ["M5", 112.860, 42.84], ["M5", 112.860, 52.92], ["M5", 112.860, 63.00], ["M5", 112.860, 73.08], ["M5", 112.860, 83.16], ["M5", 112.860, 93.24], ["M5", 112.860, 103.32], ["M5", 112.860, 113.40], ["M5", 112.860, 123.48], ["M5", 112.860, 133.56], ["M5", 112.860, 143.64], ["M5", 112.860, 153.72], ["M5", 112.860, 163.80], ["M5", 112.860, 173.88], ["M5", 112.860, 183.96],
]
