include = "signoff/hj_gather.limits.toml"
design = "designs/hj_gather.json"

# Top-level runs are long at about 200,000 cells
patience = 4

# The slice build writes its views at the slow, typical and fast corners
[vars]
slice_build = "build/slice"
slice_typical = "build/slice/hj_slice_typical.lib"

[files]
synth = "build/top/synth/netlist.v"
odb = "build/top/route.odb"
gds = "build/top/hj_gather_flat.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hj_gather_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_gather_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "hj_slice"
lef = "$slice_build/hj_slice.lef"
gds = "$slice_build/hj_slice.gds"
lib = { slow = "$slice_build/hj_slice_slow.lib", typical = "$slice_typical", fast = "$slice_build/hj_slice_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan leaves the reset synchronizers out of the chains, so their structure is the same in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req*"]
to = ["u_reg_bridge.u_req_sync.stage1_q*"]
reason = "AHB access request from hclk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack*"]
to = ["u_ahb_regs.u_ack_sync.stage1_q*"]
reason = "acknowledge of the AHB access request, back to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.address*", "u_ahb_regs.write_data*", "u_ahb_regs.write*"]
reason = "address, write data and write flag are held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data*"]
reason = "read data is held from before the acknowledge rises until the request falls"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the spine's flops after synthesis and are stitched by location after global placement; the slice scan inputs, which the stitching rewires to spine flops, reach only the first scan flop of a slice chain, whose scan input is not seen while scan_en is low"

# The burst shape never changes
[[allow]]
what = "constant_output"
names = ["m0_axi_arlen", "m0_axi_arsize", "m0_axi_arburst", "m1_axi_arlen", "m1_axi_arsize", "m1_axi_arburst"]
reason = "every gather is one INCR burst of two 32-byte beats"

[[allow]]
what = "constant_output"
names = ["m0_axi_araddr[0]", "m0_axi_araddr[1]", "m0_axi_araddr[2]", "m0_axi_araddr[3]", "m0_axi_araddr[4]", "m0_axi_araddr[5]",
  "m1_axi_araddr[0]", "m1_axi_araddr[1]", "m1_axi_araddr[2]", "m1_axi_araddr[3]", "m1_axi_araddr[4]", "m1_axi_araddr[5]"]
reason = "payloads are 64-byte aligned: GATHER_BASE keeps no bits 5:0 and the row ID is scaled by 64"

# Word accesses only
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "the slave decodes haddr[11:2] and moves the whole word whatever hsize says, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Bumps, 16 um pads with each rail's bumps 50 um apart, modelled by points on
# the M9 straps of their own net under each pad
[power]
sources.VDD = [
  ["M9", 17.0, 24.0], ["M9", 17.0, 28.0], ["M9", 17.0, 32.0], ["M9", 17.0, 36.0], ["M9", 27.0, 24.0], ["M9", 27.0, 28.0], ["M9", 27.0, 32.0], ["M9", 27.0, 36.0],
  ["M9", 67.0, 24.0], ["M9", 67.0, 28.0], ["M9", 67.0, 32.0], ["M9", 67.0, 36.0], ["M9", 77.0, 24.0], ["M9", 77.0, 28.0], ["M9", 77.0, 32.0], ["M9", 77.0, 36.0],
  ["M9", 117.0, 24.0], ["M9", 117.0, 28.0], ["M9", 117.0, 32.0], ["M9", 117.0, 36.0], ["M9", 127.0, 24.0], ["M9", 127.0, 28.0], ["M9", 127.0, 32.0], ["M9", 127.0, 36.0],
  ["M9", 167.0, 24.0], ["M9", 167.0, 28.0], ["M9", 167.0, 32.0], ["M9", 167.0, 36.0], ["M9", 177.0, 24.0], ["M9", 177.0, 28.0], ["M9", 177.0, 32.0], ["M9", 177.0, 36.0],
  ["M9", 217.0, 24.0], ["M9", 217.0, 28.0], ["M9", 217.0, 32.0], ["M9", 217.0, 36.0], ["M9", 227.0, 24.0], ["M9", 227.0, 28.0], ["M9", 227.0, 32.0], ["M9", 227.0, 36.0],
  ["M9", 267.0, 24.0], ["M9", 267.0, 28.0], ["M9", 267.0, 32.0], ["M9", 267.0, 36.0], ["M9", 277.0, 24.0], ["M9", 277.0, 28.0], ["M9", 277.0, 32.0], ["M9", 277.0, 36.0],
  ["M9", 17.0, 74.0], ["M9", 17.0, 78.0], ["M9", 17.0, 82.0], ["M9", 17.0, 86.0], ["M9", 27.0, 74.0], ["M9", 27.0, 78.0], ["M9", 27.0, 82.0], ["M9", 27.0, 86.0],
  ["M9", 67.0, 74.0], ["M9", 67.0, 78.0], ["M9", 67.0, 82.0], ["M9", 67.0, 86.0], ["M9", 77.0, 74.0], ["M9", 77.0, 78.0], ["M9", 77.0, 82.0], ["M9", 77.0, 86.0],
  ["M9", 117.0, 74.0], ["M9", 117.0, 78.0], ["M9", 117.0, 82.0], ["M9", 117.0, 86.0], ["M9", 127.0, 74.0], ["M9", 127.0, 78.0], ["M9", 127.0, 82.0], ["M9", 127.0, 86.0],
  ["M9", 167.0, 74.0], ["M9", 167.0, 78.0], ["M9", 167.0, 82.0], ["M9", 167.0, 86.0], ["M9", 177.0, 74.0], ["M9", 177.0, 78.0], ["M9", 177.0, 82.0], ["M9", 177.0, 86.0],
  ["M9", 217.0, 74.0], ["M9", 217.0, 78.0], ["M9", 217.0, 82.0], ["M9", 217.0, 86.0], ["M9", 227.0, 74.0], ["M9", 227.0, 78.0], ["M9", 227.0, 82.0], ["M9", 227.0, 86.0],
  ["M9", 267.0, 74.0], ["M9", 267.0, 78.0], ["M9", 267.0, 82.0], ["M9", 267.0, 86.0], ["M9", 277.0, 74.0], ["M9", 277.0, 78.0], ["M9", 277.0, 82.0], ["M9", 277.0, 86.0],
  ["M9", 17.0, 124.0], ["M9", 17.0, 128.0], ["M9", 17.0, 132.0], ["M9", 17.0, 136.0], ["M9", 27.0, 124.0], ["M9", 27.0, 128.0], ["M9", 27.0, 132.0], ["M9", 27.0, 136.0],
  ["M9", 67.0, 124.0], ["M9", 67.0, 128.0], ["M9", 67.0, 132.0], ["M9", 67.0, 136.0], ["M9", 77.0, 124.0], ["M9", 77.0, 128.0], ["M9", 77.0, 132.0], ["M9", 77.0, 136.0],
  ["M9", 117.0, 124.0], ["M9", 117.0, 128.0], ["M9", 117.0, 132.0], ["M9", 117.0, 136.0], ["M9", 127.0, 124.0], ["M9", 127.0, 128.0], ["M9", 127.0, 132.0], ["M9", 127.0, 136.0],
  ["M9", 167.0, 124.0], ["M9", 167.0, 128.0], ["M9", 167.0, 132.0], ["M9", 167.0, 136.0], ["M9", 177.0, 124.0], ["M9", 177.0, 128.0], ["M9", 177.0, 132.0], ["M9", 177.0, 136.0],
  ["M9", 217.0, 124.0], ["M9", 217.0, 128.0], ["M9", 217.0, 132.0], ["M9", 217.0, 136.0], ["M9", 227.0, 124.0], ["M9", 227.0, 128.0], ["M9", 227.0, 132.0], ["M9", 227.0, 136.0],
  ["M9", 267.0, 124.0], ["M9", 267.0, 128.0], ["M9", 267.0, 132.0], ["M9", 267.0, 136.0], ["M9", 277.0, 124.0], ["M9", 277.0, 128.0], ["M9", 277.0, 132.0], ["M9", 277.0, 136.0],
  ["M9", 17.0, 174.0], ["M9", 17.0, 178.0], ["M9", 17.0, 182.0], ["M9", 17.0, 186.0], ["M9", 27.0, 174.0], ["M9", 27.0, 178.0], ["M9", 27.0, 182.0], ["M9", 27.0, 186.0],
  ["M9", 67.0, 174.0], ["M9", 67.0, 178.0], ["M9", 67.0, 182.0], ["M9", 67.0, 186.0], ["M9", 77.0, 174.0], ["M9", 77.0, 178.0], ["M9", 77.0, 182.0], ["M9", 77.0, 186.0],
  ["M9", 117.0, 174.0], ["M9", 117.0, 178.0], ["M9", 117.0, 182.0], ["M9", 117.0, 186.0], ["M9", 127.0, 174.0], ["M9", 127.0, 178.0], ["M9", 127.0, 182.0], ["M9", 127.0, 186.0],
  ["M9", 167.0, 174.0], ["M9", 167.0, 178.0], ["M9", 167.0, 182.0], ["M9", 167.0, 186.0], ["M9", 177.0, 174.0], ["M9", 177.0, 178.0], ["M9", 177.0, 182.0], ["M9", 177.0, 186.0],
  ["M9", 217.0, 174.0], ["M9", 217.0, 178.0], ["M9", 217.0, 182.0], ["M9", 217.0, 186.0], ["M9", 227.0, 174.0], ["M9", 227.0, 178.0], ["M9", 227.0, 182.0], ["M9", 227.0, 186.0],
  ["M9", 267.0, 174.0], ["M9", 267.0, 178.0], ["M9", 267.0, 182.0], ["M9", 267.0, 186.0], ["M9", 277.0, 174.0], ["M9", 277.0, 178.0], ["M9", 277.0, 182.0], ["M9", 277.0, 186.0],
  ["M9", 17.0, 224.0], ["M9", 17.0, 228.0], ["M9", 17.0, 232.0], ["M9", 17.0, 236.0], ["M9", 27.0, 224.0], ["M9", 27.0, 228.0], ["M9", 27.0, 232.0], ["M9", 27.0, 236.0],
  ["M9", 67.0, 224.0], ["M9", 67.0, 228.0], ["M9", 67.0, 232.0], ["M9", 67.0, 236.0], ["M9", 77.0, 224.0], ["M9", 77.0, 228.0], ["M9", 77.0, 232.0], ["M9", 77.0, 236.0],
  ["M9", 117.0, 224.0], ["M9", 117.0, 228.0], ["M9", 117.0, 232.0], ["M9", 117.0, 236.0], ["M9", 127.0, 224.0], ["M9", 127.0, 228.0], ["M9", 127.0, 232.0], ["M9", 127.0, 236.0],
  ["M9", 167.0, 224.0], ["M9", 167.0, 228.0], ["M9", 167.0, 232.0], ["M9", 167.0, 236.0], ["M9", 177.0, 224.0], ["M9", 177.0, 228.0], ["M9", 177.0, 232.0], ["M9", 177.0, 236.0],
  ["M9", 217.0, 224.0], ["M9", 217.0, 228.0], ["M9", 217.0, 232.0], ["M9", 217.0, 236.0], ["M9", 227.0, 224.0], ["M9", 227.0, 228.0], ["M9", 227.0, 232.0], ["M9", 227.0, 236.0],
  ["M9", 267.0, 224.0], ["M9", 267.0, 228.0], ["M9", 267.0, 232.0], ["M9", 267.0, 236.0], ["M9", 277.0, 224.0], ["M9", 277.0, 228.0], ["M9", 277.0, 232.0], ["M9", 277.0, 236.0],
  ["M9", 17.0, 274.0], ["M9", 17.0, 278.0], ["M9", 17.0, 282.0], ["M9", 17.0, 286.0], ["M9", 27.0, 274.0], ["M9", 27.0, 278.0], ["M9", 27.0, 282.0], ["M9", 27.0, 286.0],
  ["M9", 67.0, 274.0], ["M9", 67.0, 278.0], ["M9", 67.0, 282.0], ["M9", 67.0, 286.0], ["M9", 77.0, 274.0], ["M9", 77.0, 278.0], ["M9", 77.0, 282.0], ["M9", 77.0, 286.0],
  ["M9", 117.0, 274.0], ["M9", 117.0, 278.0], ["M9", 117.0, 282.0], ["M9", 117.0, 286.0], ["M9", 127.0, 274.0], ["M9", 127.0, 278.0], ["M9", 127.0, 282.0], ["M9", 127.0, 286.0],
  ["M9", 167.0, 274.0], ["M9", 167.0, 278.0], ["M9", 167.0, 282.0], ["M9", 167.0, 286.0], ["M9", 177.0, 274.0], ["M9", 177.0, 278.0], ["M9", 177.0, 282.0], ["M9", 177.0, 286.0],
  ["M9", 217.0, 274.0], ["M9", 217.0, 278.0], ["M9", 217.0, 282.0], ["M9", 217.0, 286.0], ["M9", 227.0, 274.0], ["M9", 227.0, 278.0], ["M9", 227.0, 282.0], ["M9", 227.0, 286.0],
  ["M9", 267.0, 274.0], ["M9", 267.0, 278.0], ["M9", 267.0, 282.0], ["M9", 267.0, 286.0], ["M9", 277.0, 274.0], ["M9", 277.0, 278.0], ["M9", 277.0, 282.0], ["M9", 277.0, 286.0],
  ["M9", 17.0, 324.0], ["M9", 17.0, 328.0], ["M9", 17.0, 332.0], ["M9", 17.0, 336.0], ["M9", 27.0, 324.0], ["M9", 27.0, 328.0], ["M9", 27.0, 332.0], ["M9", 27.0, 336.0],
  ["M9", 67.0, 324.0], ["M9", 67.0, 328.0], ["M9", 67.0, 332.0], ["M9", 67.0, 336.0], ["M9", 77.0, 324.0], ["M9", 77.0, 328.0], ["M9", 77.0, 332.0], ["M9", 77.0, 336.0],
  ["M9", 117.0, 324.0], ["M9", 117.0, 328.0], ["M9", 117.0, 332.0], ["M9", 117.0, 336.0], ["M9", 127.0, 324.0], ["M9", 127.0, 328.0], ["M9", 127.0, 332.0], ["M9", 127.0, 336.0],
  ["M9", 167.0, 324.0], ["M9", 167.0, 328.0], ["M9", 167.0, 332.0], ["M9", 167.0, 336.0], ["M9", 177.0, 324.0], ["M9", 177.0, 328.0], ["M9", 177.0, 332.0], ["M9", 177.0, 336.0],
  ["M9", 217.0, 324.0], ["M9", 217.0, 328.0], ["M9", 217.0, 332.0], ["M9", 217.0, 336.0], ["M9", 227.0, 324.0], ["M9", 227.0, 328.0], ["M9", 227.0, 332.0], ["M9", 227.0, 336.0],
  ["M9", 267.0, 324.0], ["M9", 267.0, 328.0], ["M9", 267.0, 332.0], ["M9", 267.0, 336.0], ["M9", 277.0, 324.0], ["M9", 277.0, 328.0], ["M9", 277.0, 332.0], ["M9", 277.0, 336.0],
  ["M9", 17.0, 374.0], ["M9", 17.0, 378.0], ["M9", 17.0, 382.0], ["M9", 17.0, 386.0], ["M9", 27.0, 374.0], ["M9", 27.0, 378.0], ["M9", 27.0, 382.0], ["M9", 27.0, 386.0],
  ["M9", 67.0, 374.0], ["M9", 67.0, 378.0], ["M9", 67.0, 382.0], ["M9", 67.0, 386.0], ["M9", 77.0, 374.0], ["M9", 77.0, 378.0], ["M9", 77.0, 382.0], ["M9", 77.0, 386.0],
  ["M9", 117.0, 374.0], ["M9", 117.0, 378.0], ["M9", 117.0, 382.0], ["M9", 117.0, 386.0], ["M9", 127.0, 374.0], ["M9", 127.0, 378.0], ["M9", 127.0, 382.0], ["M9", 127.0, 386.0],
  ["M9", 167.0, 374.0], ["M9", 167.0, 378.0], ["M9", 167.0, 382.0], ["M9", 167.0, 386.0], ["M9", 177.0, 374.0], ["M9", 177.0, 378.0], ["M9", 177.0, 382.0], ["M9", 177.0, 386.0],
  ["M9", 217.0, 374.0], ["M9", 217.0, 378.0], ["M9", 217.0, 382.0], ["M9", 217.0, 386.0], ["M9", 227.0, 374.0], ["M9", 227.0, 378.0], ["M9", 227.0, 382.0], ["M9", 227.0, 386.0],
  ["M9", 267.0, 374.0], ["M9", 267.0, 378.0], ["M9", 267.0, 382.0], ["M9", 267.0, 386.0], ["M9", 277.0, 374.0], ["M9", 277.0, 378.0], ["M9", 277.0, 382.0], ["M9", 277.0, 386.0],
  ["M9", 17.0, 424.0], ["M9", 17.0, 428.0], ["M9", 17.0, 432.0], ["M9", 17.0, 436.0], ["M9", 27.0, 424.0], ["M9", 27.0, 428.0], ["M9", 27.0, 432.0], ["M9", 27.0, 436.0],
  ["M9", 67.0, 424.0], ["M9", 67.0, 428.0], ["M9", 67.0, 432.0], ["M9", 67.0, 436.0], ["M9", 77.0, 424.0], ["M9", 77.0, 428.0], ["M9", 77.0, 432.0], ["M9", 77.0, 436.0],
  ["M9", 117.0, 424.0], ["M9", 117.0, 428.0], ["M9", 117.0, 432.0], ["M9", 117.0, 436.0], ["M9", 127.0, 424.0], ["M9", 127.0, 428.0], ["M9", 127.0, 432.0], ["M9", 127.0, 436.0],
  ["M9", 167.0, 424.0], ["M9", 167.0, 428.0], ["M9", 167.0, 432.0], ["M9", 167.0, 436.0], ["M9", 177.0, 424.0], ["M9", 177.0, 428.0], ["M9", 177.0, 432.0], ["M9", 177.0, 436.0],
  ["M9", 217.0, 424.0], ["M9", 217.0, 428.0], ["M9", 217.0, 432.0], ["M9", 217.0, 436.0], ["M9", 227.0, 424.0], ["M9", 227.0, 428.0], ["M9", 227.0, 432.0], ["M9", 227.0, 436.0],
  ["M9", 267.0, 424.0], ["M9", 267.0, 428.0], ["M9", 267.0, 432.0], ["M9", 267.0, 436.0], ["M9", 277.0, 424.0], ["M9", 277.0, 428.0], ["M9", 277.0, 432.0], ["M9", 277.0, 436.0],
  ["M9", 17.0, 474.0], ["M9", 17.0, 478.0], ["M9", 17.0, 482.0], ["M9", 17.0, 486.0], ["M9", 27.0, 474.0], ["M9", 27.0, 478.0], ["M9", 27.0, 482.0], ["M9", 27.0, 486.0],
  ["M9", 67.0, 474.0], ["M9", 67.0, 478.0], ["M9", 67.0, 482.0], ["M9", 67.0, 486.0], ["M9", 77.0, 474.0], ["M9", 77.0, 478.0], ["M9", 77.0, 482.0], ["M9", 77.0, 486.0],
  ["M9", 117.0, 474.0], ["M9", 117.0, 478.0], ["M9", 117.0, 482.0], ["M9", 117.0, 486.0], ["M9", 127.0, 474.0], ["M9", 127.0, 478.0], ["M9", 127.0, 482.0], ["M9", 127.0, 486.0],
  ["M9", 167.0, 474.0], ["M9", 167.0, 478.0], ["M9", 167.0, 482.0], ["M9", 167.0, 486.0], ["M9", 177.0, 474.0], ["M9", 177.0, 478.0], ["M9", 177.0, 482.0], ["M9", 177.0, 486.0],
  ["M9", 217.0, 474.0], ["M9", 217.0, 478.0], ["M9", 217.0, 482.0], ["M9", 217.0, 486.0], ["M9", 227.0, 474.0], ["M9", 227.0, 478.0], ["M9", 227.0, 482.0], ["M9", 227.0, 486.0],
  ["M9", 267.0, 474.0], ["M9", 267.0, 478.0], ["M9", 267.0, 482.0], ["M9", 267.0, 486.0], ["M9", 277.0, 474.0], ["M9", 277.0, 478.0], ["M9", 277.0, 482.0], ["M9", 277.0, 486.0],
  ["M9", 17.0, 524.0], ["M9", 17.0, 528.0], ["M9", 17.0, 532.0], ["M9", 17.0, 536.0], ["M9", 27.0, 524.0], ["M9", 27.0, 528.0], ["M9", 27.0, 532.0], ["M9", 27.0, 536.0],
  ["M9", 67.0, 524.0], ["M9", 67.0, 528.0], ["M9", 67.0, 532.0], ["M9", 67.0, 536.0], ["M9", 77.0, 524.0], ["M9", 77.0, 528.0], ["M9", 77.0, 532.0], ["M9", 77.0, 536.0],
  ["M9", 117.0, 524.0], ["M9", 117.0, 528.0], ["M9", 117.0, 532.0], ["M9", 117.0, 536.0], ["M9", 127.0, 524.0], ["M9", 127.0, 528.0], ["M9", 127.0, 532.0], ["M9", 127.0, 536.0],
  ["M9", 167.0, 524.0], ["M9", 167.0, 528.0], ["M9", 167.0, 532.0], ["M9", 167.0, 536.0], ["M9", 177.0, 524.0], ["M9", 177.0, 528.0], ["M9", 177.0, 532.0], ["M9", 177.0, 536.0],
  ["M9", 217.0, 524.0], ["M9", 217.0, 528.0], ["M9", 217.0, 532.0], ["M9", 217.0, 536.0], ["M9", 227.0, 524.0], ["M9", 227.0, 528.0], ["M9", 227.0, 532.0], ["M9", 227.0, 536.0],
  ["M9", 267.0, 524.0], ["M9", 267.0, 528.0], ["M9", 267.0, 532.0], ["M9", 267.0, 536.0], ["M9", 277.0, 524.0], ["M9", 277.0, 528.0], ["M9", 277.0, 532.0], ["M9", 277.0, 536.0],
  ["M9", 17.0, 574.0], ["M9", 17.0, 578.0], ["M9", 17.0, 582.0], ["M9", 17.0, 586.0], ["M9", 27.0, 574.0], ["M9", 27.0, 578.0], ["M9", 27.0, 582.0], ["M9", 27.0, 586.0],
  ["M9", 67.0, 574.0], ["M9", 67.0, 578.0], ["M9", 67.0, 582.0], ["M9", 67.0, 586.0], ["M9", 77.0, 574.0], ["M9", 77.0, 578.0], ["M9", 77.0, 582.0], ["M9", 77.0, 586.0],
  ["M9", 117.0, 574.0], ["M9", 117.0, 578.0], ["M9", 117.0, 582.0], ["M9", 117.0, 586.0], ["M9", 127.0, 574.0], ["M9", 127.0, 578.0], ["M9", 127.0, 582.0], ["M9", 127.0, 586.0],
  ["M9", 167.0, 574.0], ["M9", 167.0, 578.0], ["M9", 167.0, 582.0], ["M9", 167.0, 586.0], ["M9", 177.0, 574.0], ["M9", 177.0, 578.0], ["M9", 177.0, 582.0], ["M9", 177.0, 586.0],
  ["M9", 217.0, 574.0], ["M9", 217.0, 578.0], ["M9", 217.0, 582.0], ["M9", 217.0, 586.0], ["M9", 227.0, 574.0], ["M9", 227.0, 578.0], ["M9", 227.0, 582.0], ["M9", 227.0, 586.0],
  ["M9", 267.0, 574.0], ["M9", 267.0, 578.0], ["M9", 267.0, 582.0], ["M9", 267.0, 586.0], ["M9", 277.0, 574.0], ["M9", 277.0, 578.0], ["M9", 277.0, 582.0], ["M9", 277.0, 586.0],
  ["M9", 17.0, 624.0], ["M9", 17.0, 628.0], ["M9", 17.0, 632.0], ["M9", 17.0, 636.0], ["M9", 27.0, 624.0], ["M9", 27.0, 628.0], ["M9", 27.0, 632.0], ["M9", 27.0, 636.0],
  ["M9", 67.0, 624.0], ["M9", 67.0, 628.0], ["M9", 67.0, 632.0], ["M9", 67.0, 636.0], ["M9", 77.0, 624.0], ["M9", 77.0, 628.0], ["M9", 77.0, 632.0], ["M9", 77.0, 636.0],
  ["M9", 117.0, 624.0], ["M9", 117.0, 628.0], ["M9", 117.0, 632.0], ["M9", 117.0, 636.0], ["M9", 127.0, 624.0], ["M9", 127.0, 628.0], ["M9", 127.0, 632.0], ["M9", 127.0, 636.0],
  ["M9", 167.0, 624.0], ["M9", 167.0, 628.0], ["M9", 167.0, 632.0], ["M9", 167.0, 636.0], ["M9", 177.0, 624.0], ["M9", 177.0, 628.0], ["M9", 177.0, 632.0], ["M9", 177.0, 636.0],
  ["M9", 217.0, 624.0], ["M9", 217.0, 628.0], ["M9", 217.0, 632.0], ["M9", 217.0, 636.0], ["M9", 227.0, 624.0], ["M9", 227.0, 628.0], ["M9", 227.0, 632.0], ["M9", 227.0, 636.0],
  ["M9", 267.0, 624.0], ["M9", 267.0, 628.0], ["M9", 267.0, 632.0], ["M9", 267.0, 636.0], ["M9", 277.0, 624.0], ["M9", 277.0, 628.0], ["M9", 277.0, 632.0], ["M9", 277.0, 636.0],
  ["M9", 17.0, 674.0], ["M9", 17.0, 678.0], ["M9", 17.0, 682.0], ["M9", 17.0, 686.0], ["M9", 27.0, 674.0], ["M9", 27.0, 678.0], ["M9", 27.0, 682.0], ["M9", 27.0, 686.0],
  ["M9", 67.0, 674.0], ["M9", 67.0, 678.0], ["M9", 67.0, 682.0], ["M9", 67.0, 686.0], ["M9", 77.0, 674.0], ["M9", 77.0, 678.0], ["M9", 77.0, 682.0], ["M9", 77.0, 686.0],
  ["M9", 117.0, 674.0], ["M9", 117.0, 678.0], ["M9", 117.0, 682.0], ["M9", 117.0, 686.0], ["M9", 127.0, 674.0], ["M9", 127.0, 678.0], ["M9", 127.0, 682.0], ["M9", 127.0, 686.0],
  ["M9", 167.0, 674.0], ["M9", 167.0, 678.0], ["M9", 167.0, 682.0], ["M9", 167.0, 686.0], ["M9", 177.0, 674.0], ["M9", 177.0, 678.0], ["M9", 177.0, 682.0], ["M9", 177.0, 686.0],
  ["M9", 217.0, 674.0], ["M9", 217.0, 678.0], ["M9", 217.0, 682.0], ["M9", 217.0, 686.0], ["M9", 227.0, 674.0], ["M9", 227.0, 678.0], ["M9", 227.0, 682.0], ["M9", 227.0, 686.0],
  ["M9", 267.0, 674.0], ["M9", 267.0, 678.0], ["M9", 267.0, 682.0], ["M9", 267.0, 686.0], ["M9", 277.0, 674.0], ["M9", 277.0, 678.0], ["M9", 277.0, 682.0], ["M9", 277.0, 686.0],
  ["M9", 17.0, 724.0], ["M9", 17.0, 728.0], ["M9", 17.0, 732.0], ["M9", 17.0, 736.0], ["M9", 27.0, 724.0], ["M9", 27.0, 728.0], ["M9", 27.0, 732.0], ["M9", 27.0, 736.0],
  ["M9", 67.0, 724.0], ["M9", 67.0, 728.0], ["M9", 67.0, 732.0], ["M9", 67.0, 736.0], ["M9", 77.0, 724.0], ["M9", 77.0, 728.0], ["M9", 77.0, 732.0], ["M9", 77.0, 736.0],
  ["M9", 117.0, 724.0], ["M9", 117.0, 728.0], ["M9", 117.0, 732.0], ["M9", 117.0, 736.0], ["M9", 127.0, 724.0], ["M9", 127.0, 728.0], ["M9", 127.0, 732.0], ["M9", 127.0, 736.0],
  ["M9", 167.0, 724.0], ["M9", 167.0, 728.0], ["M9", 167.0, 732.0], ["M9", 167.0, 736.0], ["M9", 177.0, 724.0], ["M9", 177.0, 728.0], ["M9", 177.0, 732.0], ["M9", 177.0, 736.0],
  ["M9", 217.0, 724.0], ["M9", 217.0, 728.0], ["M9", 217.0, 732.0], ["M9", 217.0, 736.0], ["M9", 227.0, 724.0], ["M9", 227.0, 728.0], ["M9", 227.0, 732.0], ["M9", 227.0, 736.0],
  ["M9", 267.0, 724.0], ["M9", 267.0, 728.0], ["M9", 267.0, 732.0], ["M9", 267.0, 736.0], ["M9", 277.0, 724.0], ["M9", 277.0, 728.0], ["M9", 277.0, 732.0], ["M9", 277.0, 736.0],
  ["M9", 17.0, 774.0], ["M9", 17.0, 778.0], ["M9", 17.0, 782.0], ["M9", 17.0, 786.0], ["M9", 27.0, 774.0], ["M9", 27.0, 778.0], ["M9", 27.0, 782.0], ["M9", 27.0, 786.0],
  ["M9", 67.0, 774.0], ["M9", 67.0, 778.0], ["M9", 67.0, 782.0], ["M9", 67.0, 786.0], ["M9", 77.0, 774.0], ["M9", 77.0, 778.0], ["M9", 77.0, 782.0], ["M9", 77.0, 786.0],
  ["M9", 117.0, 774.0], ["M9", 117.0, 778.0], ["M9", 117.0, 782.0], ["M9", 117.0, 786.0], ["M9", 127.0, 774.0], ["M9", 127.0, 778.0], ["M9", 127.0, 782.0], ["M9", 127.0, 786.0],
  ["M9", 167.0, 774.0], ["M9", 167.0, 778.0], ["M9", 167.0, 782.0], ["M9", 167.0, 786.0], ["M9", 177.0, 774.0], ["M9", 177.0, 778.0], ["M9", 177.0, 782.0], ["M9", 177.0, 786.0],
  ["M9", 217.0, 774.0], ["M9", 217.0, 778.0], ["M9", 217.0, 782.0], ["M9", 217.0, 786.0], ["M9", 227.0, 774.0], ["M9", 227.0, 778.0], ["M9", 227.0, 782.0], ["M9", 227.0, 786.0],
  ["M9", 267.0, 774.0], ["M9", 267.0, 778.0], ["M9", 267.0, 782.0], ["M9", 267.0, 786.0], ["M9", 277.0, 774.0], ["M9", 277.0, 778.0], ["M9", 277.0, 782.0], ["M9", 277.0, 786.0],
  ["M9", 17.0, 824.0], ["M9", 17.0, 828.0], ["M9", 17.0, 832.0], ["M9", 17.0, 836.0], ["M9", 27.0, 824.0], ["M9", 27.0, 828.0], ["M9", 27.0, 832.0], ["M9", 27.0, 836.0],
  ["M9", 67.0, 824.0], ["M9", 67.0, 828.0], ["M9", 67.0, 832.0], ["M9", 67.0, 836.0], ["M9", 77.0, 824.0], ["M9", 77.0, 828.0], ["M9", 77.0, 832.0], ["M9", 77.0, 836.0],
  ["M9", 117.0, 824.0], ["M9", 117.0, 828.0], ["M9", 117.0, 832.0], ["M9", 117.0, 836.0], ["M9", 127.0, 824.0], ["M9", 127.0, 828.0], ["M9", 127.0, 832.0], ["M9", 127.0, 836.0],
  ["M9", 167.0, 824.0], ["M9", 167.0, 828.0], ["M9", 167.0, 832.0], ["M9", 167.0, 836.0], ["M9", 177.0, 824.0], ["M9", 177.0, 828.0], ["M9", 177.0, 832.0], ["M9", 177.0, 836.0],
  ["M9", 217.0, 824.0], ["M9", 217.0, 828.0], ["M9", 217.0, 832.0], ["M9", 217.0, 836.0], ["M9", 227.0, 824.0], ["M9", 227.0, 828.0], ["M9", 227.0, 832.0], ["M9", 227.0, 836.0],
  ["M9", 267.0, 824.0], ["M9", 267.0, 828.0], ["M9", 267.0, 832.0], ["M9", 267.0, 836.0], ["M9", 277.0, 824.0], ["M9", 277.0, 828.0], ["M9", 277.0, 832.0], ["M9", 277.0, 836.0],
]
sources.VSS = [
  ["M9", 22.0, 49.0], ["M9", 22.0, 53.0], ["M9", 22.0, 57.0], ["M9", 22.0, 61.0],
  ["M9", 72.0, 49.0], ["M9", 72.0, 53.0], ["M9", 72.0, 57.0], ["M9", 72.0, 61.0],
  ["M9", 122.0, 49.0], ["M9", 122.0, 53.0], ["M9", 122.0, 57.0], ["M9", 122.0, 61.0],
  ["M9", 172.0, 49.0], ["M9", 172.0, 53.0], ["M9", 172.0, 57.0], ["M9", 172.0, 61.0],
  ["M9", 222.0, 49.0], ["M9", 222.0, 53.0], ["M9", 222.0, 57.0], ["M9", 222.0, 61.0],
  ["M9", 272.0, 49.0], ["M9", 272.0, 53.0], ["M9", 272.0, 57.0], ["M9", 272.0, 61.0],
  ["M9", 22.0, 99.0], ["M9", 22.0, 103.0], ["M9", 22.0, 107.0], ["M9", 22.0, 111.0],
  ["M9", 72.0, 99.0], ["M9", 72.0, 103.0], ["M9", 72.0, 107.0], ["M9", 72.0, 111.0],
  ["M9", 122.0, 99.0], ["M9", 122.0, 103.0], ["M9", 122.0, 107.0], ["M9", 122.0, 111.0],
  ["M9", 172.0, 99.0], ["M9", 172.0, 103.0], ["M9", 172.0, 107.0], ["M9", 172.0, 111.0],
  ["M9", 222.0, 99.0], ["M9", 222.0, 103.0], ["M9", 222.0, 107.0], ["M9", 222.0, 111.0],
  ["M9", 272.0, 99.0], ["M9", 272.0, 103.0], ["M9", 272.0, 107.0], ["M9", 272.0, 111.0],
  ["M9", 22.0, 149.0], ["M9", 22.0, 153.0], ["M9", 22.0, 157.0], ["M9", 22.0, 161.0],
  ["M9", 72.0, 149.0], ["M9", 72.0, 153.0], ["M9", 72.0, 157.0], ["M9", 72.0, 161.0],
  ["M9", 122.0, 149.0], ["M9", 122.0, 153.0], ["M9", 122.0, 157.0], ["M9", 122.0, 161.0],
  ["M9", 172.0, 149.0], ["M9", 172.0, 153.0], ["M9", 172.0, 157.0], ["M9", 172.0, 161.0],
  ["M9", 222.0, 149.0], ["M9", 222.0, 153.0], ["M9", 222.0, 157.0], ["M9", 222.0, 161.0],
  ["M9", 272.0, 149.0], ["M9", 272.0, 153.0], ["M9", 272.0, 157.0], ["M9", 272.0, 161.0],
  ["M9", 22.0, 199.0], ["M9", 22.0, 203.0], ["M9", 22.0, 207.0], ["M9", 22.0, 211.0],
  ["M9", 72.0, 199.0], ["M9", 72.0, 203.0], ["M9", 72.0, 207.0], ["M9", 72.0, 211.0],
  ["M9", 122.0, 199.0], ["M9", 122.0, 203.0], ["M9", 122.0, 207.0], ["M9", 122.0, 211.0],
  ["M9", 172.0, 199.0], ["M9", 172.0, 203.0], ["M9", 172.0, 207.0], ["M9", 172.0, 211.0],
  ["M9", 222.0, 199.0], ["M9", 222.0, 203.0], ["M9", 222.0, 207.0], ["M9", 222.0, 211.0],
  ["M9", 272.0, 199.0], ["M9", 272.0, 203.0], ["M9", 272.0, 207.0], ["M9", 272.0, 211.0],
  ["M9", 22.0, 249.0], ["M9", 22.0, 253.0], ["M9", 22.0, 257.0], ["M9", 22.0, 261.0],
  ["M9", 72.0, 249.0], ["M9", 72.0, 253.0], ["M9", 72.0, 257.0], ["M9", 72.0, 261.0],
  ["M9", 122.0, 249.0], ["M9", 122.0, 253.0], ["M9", 122.0, 257.0], ["M9", 122.0, 261.0],
  ["M9", 172.0, 249.0], ["M9", 172.0, 253.0], ["M9", 172.0, 257.0], ["M9", 172.0, 261.0],
  ["M9", 222.0, 249.0], ["M9", 222.0, 253.0], ["M9", 222.0, 257.0], ["M9", 222.0, 261.0],
  ["M9", 272.0, 249.0], ["M9", 272.0, 253.0], ["M9", 272.0, 257.0], ["M9", 272.0, 261.0],
  ["M9", 22.0, 299.0], ["M9", 22.0, 303.0], ["M9", 22.0, 307.0], ["M9", 22.0, 311.0],
  ["M9", 72.0, 299.0], ["M9", 72.0, 303.0], ["M9", 72.0, 307.0], ["M9", 72.0, 311.0],
  ["M9", 122.0, 299.0], ["M9", 122.0, 303.0], ["M9", 122.0, 307.0], ["M9", 122.0, 311.0],
  ["M9", 172.0, 299.0], ["M9", 172.0, 303.0], ["M9", 172.0, 307.0], ["M9", 172.0, 311.0],
  ["M9", 222.0, 299.0], ["M9", 222.0, 303.0], ["M9", 222.0, 307.0], ["M9", 222.0, 311.0],
  ["M9", 272.0, 299.0], ["M9", 272.0, 303.0], ["M9", 272.0, 307.0], ["M9", 272.0, 311.0],
  ["M9", 22.0, 349.0], ["M9", 22.0, 353.0], ["M9", 22.0, 357.0], ["M9", 22.0, 361.0],
  ["M9", 72.0, 349.0], ["M9", 72.0, 353.0], ["M9", 72.0, 357.0], ["M9", 72.0, 361.0],
  ["M9", 122.0, 349.0], ["M9", 122.0, 353.0], ["M9", 122.0, 357.0], ["M9", 122.0, 361.0],
  ["M9", 172.0, 349.0], ["M9", 172.0, 353.0], ["M9", 172.0, 357.0], ["M9", 172.0, 361.0],
  ["M9", 222.0, 349.0], ["M9", 222.0, 353.0], ["M9", 222.0, 357.0], ["M9", 222.0, 361.0],
  ["M9", 272.0, 349.0], ["M9", 272.0, 353.0], ["M9", 272.0, 357.0], ["M9", 272.0, 361.0],
  ["M9", 22.0, 399.0], ["M9", 22.0, 403.0], ["M9", 22.0, 407.0], ["M9", 22.0, 411.0],
  ["M9", 72.0, 399.0], ["M9", 72.0, 403.0], ["M9", 72.0, 407.0], ["M9", 72.0, 411.0],
  ["M9", 122.0, 399.0], ["M9", 122.0, 403.0], ["M9", 122.0, 407.0], ["M9", 122.0, 411.0],
  ["M9", 172.0, 399.0], ["M9", 172.0, 403.0], ["M9", 172.0, 407.0], ["M9", 172.0, 411.0],
  ["M9", 222.0, 399.0], ["M9", 222.0, 403.0], ["M9", 222.0, 407.0], ["M9", 222.0, 411.0],
  ["M9", 272.0, 399.0], ["M9", 272.0, 403.0], ["M9", 272.0, 407.0], ["M9", 272.0, 411.0],
  ["M9", 22.0, 449.0], ["M9", 22.0, 453.0], ["M9", 22.0, 457.0], ["M9", 22.0, 461.0],
  ["M9", 72.0, 449.0], ["M9", 72.0, 453.0], ["M9", 72.0, 457.0], ["M9", 72.0, 461.0],
  ["M9", 122.0, 449.0], ["M9", 122.0, 453.0], ["M9", 122.0, 457.0], ["M9", 122.0, 461.0],
  ["M9", 172.0, 449.0], ["M9", 172.0, 453.0], ["M9", 172.0, 457.0], ["M9", 172.0, 461.0],
  ["M9", 222.0, 449.0], ["M9", 222.0, 453.0], ["M9", 222.0, 457.0], ["M9", 222.0, 461.0],
  ["M9", 272.0, 449.0], ["M9", 272.0, 453.0], ["M9", 272.0, 457.0], ["M9", 272.0, 461.0],
  ["M9", 22.0, 499.0], ["M9", 22.0, 503.0], ["M9", 22.0, 507.0], ["M9", 22.0, 511.0],
  ["M9", 72.0, 499.0], ["M9", 72.0, 503.0], ["M9", 72.0, 507.0], ["M9", 72.0, 511.0],
  ["M9", 122.0, 499.0], ["M9", 122.0, 503.0], ["M9", 122.0, 507.0], ["M9", 122.0, 511.0],
  ["M9", 172.0, 499.0], ["M9", 172.0, 503.0], ["M9", 172.0, 507.0], ["M9", 172.0, 511.0],
  ["M9", 222.0, 499.0], ["M9", 222.0, 503.0], ["M9", 222.0, 507.0], ["M9", 222.0, 511.0],
  ["M9", 272.0, 499.0], ["M9", 272.0, 503.0], ["M9", 272.0, 507.0], ["M9", 272.0, 511.0],
  ["M9", 22.0, 549.0], ["M9", 22.0, 553.0], ["M9", 22.0, 557.0], ["M9", 22.0, 561.0],
  ["M9", 72.0, 549.0], ["M9", 72.0, 553.0], ["M9", 72.0, 557.0], ["M9", 72.0, 561.0],
  ["M9", 122.0, 549.0], ["M9", 122.0, 553.0], ["M9", 122.0, 557.0], ["M9", 122.0, 561.0],
  ["M9", 172.0, 549.0], ["M9", 172.0, 553.0], ["M9", 172.0, 557.0], ["M9", 172.0, 561.0],
  ["M9", 222.0, 549.0], ["M9", 222.0, 553.0], ["M9", 222.0, 557.0], ["M9", 222.0, 561.0],
  ["M9", 272.0, 549.0], ["M9", 272.0, 553.0], ["M9", 272.0, 557.0], ["M9", 272.0, 561.0],
  ["M9", 22.0, 599.0], ["M9", 22.0, 603.0], ["M9", 22.0, 607.0], ["M9", 22.0, 611.0],
  ["M9", 72.0, 599.0], ["M9", 72.0, 603.0], ["M9", 72.0, 607.0], ["M9", 72.0, 611.0],
  ["M9", 122.0, 599.0], ["M9", 122.0, 603.0], ["M9", 122.0, 607.0], ["M9", 122.0, 611.0],
  ["M9", 172.0, 599.0], ["M9", 172.0, 603.0], ["M9", 172.0, 607.0], ["M9", 172.0, 611.0],
  ["M9", 222.0, 599.0], ["M9", 222.0, 603.0], ["M9", 222.0, 607.0], ["M9", 222.0, 611.0],
  ["M9", 272.0, 599.0], ["M9", 272.0, 603.0], ["M9", 272.0, 607.0], ["M9", 272.0, 611.0],
  ["M9", 22.0, 649.0], ["M9", 22.0, 653.0], ["M9", 22.0, 657.0], ["M9", 22.0, 661.0],
  ["M9", 72.0, 649.0], ["M9", 72.0, 653.0], ["M9", 72.0, 657.0], ["M9", 72.0, 661.0],
  ["M9", 122.0, 649.0], ["M9", 122.0, 653.0], ["M9", 122.0, 657.0], ["M9", 122.0, 661.0],
  ["M9", 172.0, 649.0], ["M9", 172.0, 653.0], ["M9", 172.0, 657.0], ["M9", 172.0, 661.0],
  ["M9", 222.0, 649.0], ["M9", 222.0, 653.0], ["M9", 222.0, 657.0], ["M9", 222.0, 661.0],
  ["M9", 272.0, 649.0], ["M9", 272.0, 653.0], ["M9", 272.0, 657.0], ["M9", 272.0, 661.0],
  ["M9", 22.0, 699.0], ["M9", 22.0, 703.0], ["M9", 22.0, 707.0], ["M9", 22.0, 711.0],
  ["M9", 72.0, 699.0], ["M9", 72.0, 703.0], ["M9", 72.0, 707.0], ["M9", 72.0, 711.0],
  ["M9", 122.0, 699.0], ["M9", 122.0, 703.0], ["M9", 122.0, 707.0], ["M9", 122.0, 711.0],
  ["M9", 172.0, 699.0], ["M9", 172.0, 703.0], ["M9", 172.0, 707.0], ["M9", 172.0, 711.0],
  ["M9", 222.0, 699.0], ["M9", 222.0, 703.0], ["M9", 222.0, 707.0], ["M9", 222.0, 711.0],
  ["M9", 272.0, 699.0], ["M9", 272.0, 703.0], ["M9", 272.0, 707.0], ["M9", 272.0, 711.0],
  ["M9", 22.0, 749.0], ["M9", 22.0, 753.0], ["M9", 22.0, 757.0], ["M9", 22.0, 761.0],
  ["M9", 72.0, 749.0], ["M9", 72.0, 753.0], ["M9", 72.0, 757.0], ["M9", 72.0, 761.0],
  ["M9", 122.0, 749.0], ["M9", 122.0, 753.0], ["M9", 122.0, 757.0], ["M9", 122.0, 761.0],
  ["M9", 172.0, 749.0], ["M9", 172.0, 753.0], ["M9", 172.0, 757.0], ["M9", 172.0, 761.0],
  ["M9", 222.0, 749.0], ["M9", 222.0, 753.0], ["M9", 222.0, 757.0], ["M9", 222.0, 761.0],
  ["M9", 272.0, 749.0], ["M9", 272.0, 753.0], ["M9", 272.0, 757.0], ["M9", 272.0, 761.0],
  ["M9", 22.0, 799.0], ["M9", 22.0, 803.0], ["M9", 22.0, 807.0], ["M9", 22.0, 811.0],
  ["M9", 72.0, 799.0], ["M9", 72.0, 803.0], ["M9", 72.0, 807.0], ["M9", 72.0, 811.0],
  ["M9", 122.0, 799.0], ["M9", 122.0, 803.0], ["M9", 122.0, 807.0], ["M9", 122.0, 811.0],
  ["M9", 172.0, 799.0], ["M9", 172.0, 803.0], ["M9", 172.0, 807.0], ["M9", 172.0, 811.0],
  ["M9", 222.0, 799.0], ["M9", 222.0, 803.0], ["M9", 222.0, 807.0], ["M9", 222.0, 811.0],
  ["M9", 272.0, 799.0], ["M9", 272.0, 803.0], ["M9", 272.0, 807.0], ["M9", 272.0, 811.0],
]
