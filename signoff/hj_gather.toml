include = "signoff/hj_gather.limits.toml"
design = "designs/hj_gather.json"

# Top-level runs are long at about 200,000 cells
patience = 4

# The slice build writes its views at the slow, typical and fast corners.
# The routed database after the threshold swap; -D final_stage=eco judges
# the one after the ECO stage instead.
[vars]
final_stage = "swap"
slice_build = "build/slice"
slice_typical = "build/slice/hj_slice_typical.lib"

[files]
synth = "build/top/synth/netlist.v"
odb = "build/top/$final_stage.odb"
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
scheme = "other"
from = ["hresetn"]
to = ["u_fabric_reset_sync.u_release_sync.stage1_q*", "u_fabric_reset_sync.u_release_sync.stage2_q*"]
reason = "two-stage fabric reset synchronizer whose first stage also feeds the AHB-Lite slave's state and hreadyout: a transfer taken while the synchronizer releases is held for one more edge only while that stage shows hresetn still high, so that a new fabric reset leaves hreadyout high from its first edge; hresetn clears both stages at once, and the second releases the slave's synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronizers on clk (the core's, one beside each port group) and on hclk (the AHB-Lite slave's core flag)"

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
reason = "address, write data and write flag load on the edge that raises the request and hold until the acknowledge is seen; their paths are bounded to 900 ps and the core first reads them two clk cycles after the request's first synchronizer stage can sample it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data*"]
reason = "read data loads on the edge that raises the acknowledge and holds until the request falls; its paths are bounded to 900 ps and the hclk side first reads it two hclk cycles after the acknowledge's first synchronizer stage can sample it"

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

# Bumps, 16 um pads with each rail's bumps 50 um apart, centred at
# x = 22 + 50 k, modelled by points on the M9 straps of their own net under
# each pad. Every pad covers two straps of its net.
[power]
# The drop is judged at the slow corner, where the specification's targets stand
corner = "SS"
sources.VDD = [
  ["M9", 19.5, 24.0], ["M9", 19.5, 28.0], ["M9", 19.5, 32.0], ["M9", 19.5, 36.0], ["M9", 29.5, 24.0], ["M9", 29.5, 28.0], ["M9", 29.5, 32.0], ["M9", 29.5, 36.0],
  ["M9", 69.5, 24.0], ["M9", 69.5, 28.0], ["M9", 69.5, 32.0], ["M9", 69.5, 36.0], ["M9", 79.5, 24.0], ["M9", 79.5, 28.0], ["M9", 79.5, 32.0], ["M9", 79.5, 36.0],
  ["M9", 119.5, 24.0], ["M9", 119.5, 28.0], ["M9", 119.5, 32.0], ["M9", 119.5, 36.0], ["M9", 129.5, 24.0], ["M9", 129.5, 28.0], ["M9", 129.5, 32.0], ["M9", 129.5, 36.0],
  ["M9", 169.5, 24.0], ["M9", 169.5, 28.0], ["M9", 169.5, 32.0], ["M9", 169.5, 36.0], ["M9", 179.5, 24.0], ["M9", 179.5, 28.0], ["M9", 179.5, 32.0], ["M9", 179.5, 36.0],
  ["M9", 219.5, 24.0], ["M9", 219.5, 28.0], ["M9", 219.5, 32.0], ["M9", 219.5, 36.0], ["M9", 229.5, 24.0], ["M9", 229.5, 28.0], ["M9", 229.5, 32.0], ["M9", 229.5, 36.0],
  ["M9", 269.5, 24.0], ["M9", 269.5, 28.0], ["M9", 269.5, 32.0], ["M9", 269.5, 36.0], ["M9", 279.5, 24.0], ["M9", 279.5, 28.0], ["M9", 279.5, 32.0], ["M9", 279.5, 36.0],
  ["M9", 19.5, 74.0], ["M9", 19.5, 78.0], ["M9", 19.5, 82.0], ["M9", 19.5, 86.0], ["M9", 29.5, 74.0], ["M9", 29.5, 78.0], ["M9", 29.5, 82.0], ["M9", 29.5, 86.0],
  ["M9", 69.5, 74.0], ["M9", 69.5, 78.0], ["M9", 69.5, 82.0], ["M9", 69.5, 86.0], ["M9", 79.5, 74.0], ["M9", 79.5, 78.0], ["M9", 79.5, 82.0], ["M9", 79.5, 86.0],
  ["M9", 119.5, 74.0], ["M9", 119.5, 78.0], ["M9", 119.5, 82.0], ["M9", 119.5, 86.0], ["M9", 129.5, 74.0], ["M9", 129.5, 78.0], ["M9", 129.5, 82.0], ["M9", 129.5, 86.0],
  ["M9", 169.5, 74.0], ["M9", 169.5, 78.0], ["M9", 169.5, 82.0], ["M9", 169.5, 86.0], ["M9", 179.5, 74.0], ["M9", 179.5, 78.0], ["M9", 179.5, 82.0], ["M9", 179.5, 86.0],
  ["M9", 219.5, 74.0], ["M9", 219.5, 78.0], ["M9", 219.5, 82.0], ["M9", 219.5, 86.0], ["M9", 229.5, 74.0], ["M9", 229.5, 78.0], ["M9", 229.5, 82.0], ["M9", 229.5, 86.0],
  ["M9", 269.5, 74.0], ["M9", 269.5, 78.0], ["M9", 269.5, 82.0], ["M9", 269.5, 86.0], ["M9", 279.5, 74.0], ["M9", 279.5, 78.0], ["M9", 279.5, 82.0], ["M9", 279.5, 86.0],
  ["M9", 19.5, 124.0], ["M9", 19.5, 128.0], ["M9", 19.5, 132.0], ["M9", 19.5, 136.0], ["M9", 29.5, 124.0], ["M9", 29.5, 128.0], ["M9", 29.5, 132.0], ["M9", 29.5, 136.0],
  ["M9", 69.5, 124.0], ["M9", 69.5, 128.0], ["M9", 69.5, 132.0], ["M9", 69.5, 136.0], ["M9", 79.5, 124.0], ["M9", 79.5, 128.0], ["M9", 79.5, 132.0], ["M9", 79.5, 136.0],
  ["M9", 119.5, 124.0], ["M9", 119.5, 128.0], ["M9", 119.5, 132.0], ["M9", 119.5, 136.0], ["M9", 129.5, 124.0], ["M9", 129.5, 128.0], ["M9", 129.5, 132.0], ["M9", 129.5, 136.0],
  ["M9", 169.5, 124.0], ["M9", 169.5, 128.0], ["M9", 169.5, 132.0], ["M9", 169.5, 136.0], ["M9", 179.5, 124.0], ["M9", 179.5, 128.0], ["M9", 179.5, 132.0], ["M9", 179.5, 136.0],
  ["M9", 219.5, 124.0], ["M9", 219.5, 128.0], ["M9", 219.5, 132.0], ["M9", 219.5, 136.0], ["M9", 229.5, 124.0], ["M9", 229.5, 128.0], ["M9", 229.5, 132.0], ["M9", 229.5, 136.0],
  ["M9", 269.5, 124.0], ["M9", 269.5, 128.0], ["M9", 269.5, 132.0], ["M9", 269.5, 136.0], ["M9", 279.5, 124.0], ["M9", 279.5, 128.0], ["M9", 279.5, 132.0], ["M9", 279.5, 136.0],
  ["M9", 19.5, 174.0], ["M9", 19.5, 178.0], ["M9", 19.5, 182.0], ["M9", 19.5, 186.0], ["M9", 29.5, 174.0], ["M9", 29.5, 178.0], ["M9", 29.5, 182.0], ["M9", 29.5, 186.0],
  ["M9", 69.5, 174.0], ["M9", 69.5, 178.0], ["M9", 69.5, 182.0], ["M9", 69.5, 186.0], ["M9", 79.5, 174.0], ["M9", 79.5, 178.0], ["M9", 79.5, 182.0], ["M9", 79.5, 186.0],
  ["M9", 119.5, 174.0], ["M9", 119.5, 178.0], ["M9", 119.5, 182.0], ["M9", 119.5, 186.0], ["M9", 129.5, 174.0], ["M9", 129.5, 178.0], ["M9", 129.5, 182.0], ["M9", 129.5, 186.0],
  ["M9", 169.5, 174.0], ["M9", 169.5, 178.0], ["M9", 169.5, 182.0], ["M9", 169.5, 186.0], ["M9", 179.5, 174.0], ["M9", 179.5, 178.0], ["M9", 179.5, 182.0], ["M9", 179.5, 186.0],
  ["M9", 219.5, 174.0], ["M9", 219.5, 178.0], ["M9", 219.5, 182.0], ["M9", 219.5, 186.0], ["M9", 229.5, 174.0], ["M9", 229.5, 178.0], ["M9", 229.5, 182.0], ["M9", 229.5, 186.0],
  ["M9", 269.5, 174.0], ["M9", 269.5, 178.0], ["M9", 269.5, 182.0], ["M9", 269.5, 186.0], ["M9", 279.5, 174.0], ["M9", 279.5, 178.0], ["M9", 279.5, 182.0], ["M9", 279.5, 186.0],
  ["M9", 19.5, 224.0], ["M9", 19.5, 228.0], ["M9", 19.5, 232.0], ["M9", 19.5, 236.0], ["M9", 29.5, 224.0], ["M9", 29.5, 228.0], ["M9", 29.5, 232.0], ["M9", 29.5, 236.0],
  ["M9", 69.5, 224.0], ["M9", 69.5, 228.0], ["M9", 69.5, 232.0], ["M9", 69.5, 236.0], ["M9", 79.5, 224.0], ["M9", 79.5, 228.0], ["M9", 79.5, 232.0], ["M9", 79.5, 236.0],
  ["M9", 119.5, 224.0], ["M9", 119.5, 228.0], ["M9", 119.5, 232.0], ["M9", 119.5, 236.0], ["M9", 129.5, 224.0], ["M9", 129.5, 228.0], ["M9", 129.5, 232.0], ["M9", 129.5, 236.0],
  ["M9", 169.5, 224.0], ["M9", 169.5, 228.0], ["M9", 169.5, 232.0], ["M9", 169.5, 236.0], ["M9", 179.5, 224.0], ["M9", 179.5, 228.0], ["M9", 179.5, 232.0], ["M9", 179.5, 236.0],
  ["M9", 219.5, 224.0], ["M9", 219.5, 228.0], ["M9", 219.5, 232.0], ["M9", 219.5, 236.0], ["M9", 229.5, 224.0], ["M9", 229.5, 228.0], ["M9", 229.5, 232.0], ["M9", 229.5, 236.0],
  ["M9", 269.5, 224.0], ["M9", 269.5, 228.0], ["M9", 269.5, 232.0], ["M9", 269.5, 236.0], ["M9", 279.5, 224.0], ["M9", 279.5, 228.0], ["M9", 279.5, 232.0], ["M9", 279.5, 236.0],
  ["M9", 19.5, 274.0], ["M9", 19.5, 278.0], ["M9", 19.5, 282.0], ["M9", 19.5, 286.0], ["M9", 29.5, 274.0], ["M9", 29.5, 278.0], ["M9", 29.5, 282.0], ["M9", 29.5, 286.0],
  ["M9", 69.5, 274.0], ["M9", 69.5, 278.0], ["M9", 69.5, 282.0], ["M9", 69.5, 286.0], ["M9", 79.5, 274.0], ["M9", 79.5, 278.0], ["M9", 79.5, 282.0], ["M9", 79.5, 286.0],
  ["M9", 119.5, 274.0], ["M9", 119.5, 278.0], ["M9", 119.5, 282.0], ["M9", 119.5, 286.0], ["M9", 129.5, 274.0], ["M9", 129.5, 278.0], ["M9", 129.5, 282.0], ["M9", 129.5, 286.0],
  ["M9", 169.5, 274.0], ["M9", 169.5, 278.0], ["M9", 169.5, 282.0], ["M9", 169.5, 286.0], ["M9", 179.5, 274.0], ["M9", 179.5, 278.0], ["M9", 179.5, 282.0], ["M9", 179.5, 286.0],
  ["M9", 219.5, 274.0], ["M9", 219.5, 278.0], ["M9", 219.5, 282.0], ["M9", 219.5, 286.0], ["M9", 229.5, 274.0], ["M9", 229.5, 278.0], ["M9", 229.5, 282.0], ["M9", 229.5, 286.0],
  ["M9", 269.5, 274.0], ["M9", 269.5, 278.0], ["M9", 269.5, 282.0], ["M9", 269.5, 286.0], ["M9", 279.5, 274.0], ["M9", 279.5, 278.0], ["M9", 279.5, 282.0], ["M9", 279.5, 286.0],
  ["M9", 19.5, 324.0], ["M9", 19.5, 328.0], ["M9", 19.5, 332.0], ["M9", 19.5, 336.0], ["M9", 29.5, 324.0], ["M9", 29.5, 328.0], ["M9", 29.5, 332.0], ["M9", 29.5, 336.0],
  ["M9", 69.5, 324.0], ["M9", 69.5, 328.0], ["M9", 69.5, 332.0], ["M9", 69.5, 336.0], ["M9", 79.5, 324.0], ["M9", 79.5, 328.0], ["M9", 79.5, 332.0], ["M9", 79.5, 336.0],
  ["M9", 119.5, 324.0], ["M9", 119.5, 328.0], ["M9", 119.5, 332.0], ["M9", 119.5, 336.0], ["M9", 129.5, 324.0], ["M9", 129.5, 328.0], ["M9", 129.5, 332.0], ["M9", 129.5, 336.0],
  ["M9", 169.5, 324.0], ["M9", 169.5, 328.0], ["M9", 169.5, 332.0], ["M9", 169.5, 336.0], ["M9", 179.5, 324.0], ["M9", 179.5, 328.0], ["M9", 179.5, 332.0], ["M9", 179.5, 336.0],
  ["M9", 219.5, 324.0], ["M9", 219.5, 328.0], ["M9", 219.5, 332.0], ["M9", 219.5, 336.0], ["M9", 229.5, 324.0], ["M9", 229.5, 328.0], ["M9", 229.5, 332.0], ["M9", 229.5, 336.0],
  ["M9", 269.5, 324.0], ["M9", 269.5, 328.0], ["M9", 269.5, 332.0], ["M9", 269.5, 336.0], ["M9", 279.5, 324.0], ["M9", 279.5, 328.0], ["M9", 279.5, 332.0], ["M9", 279.5, 336.0],
  ["M9", 19.5, 374.0], ["M9", 19.5, 378.0], ["M9", 19.5, 382.0], ["M9", 19.5, 386.0], ["M9", 29.5, 374.0], ["M9", 29.5, 378.0], ["M9", 29.5, 382.0], ["M9", 29.5, 386.0],
  ["M9", 69.5, 374.0], ["M9", 69.5, 378.0], ["M9", 69.5, 382.0], ["M9", 69.5, 386.0], ["M9", 79.5, 374.0], ["M9", 79.5, 378.0], ["M9", 79.5, 382.0], ["M9", 79.5, 386.0],
  ["M9", 119.5, 374.0], ["M9", 119.5, 378.0], ["M9", 119.5, 382.0], ["M9", 119.5, 386.0], ["M9", 129.5, 374.0], ["M9", 129.5, 378.0], ["M9", 129.5, 382.0], ["M9", 129.5, 386.0],
  ["M9", 169.5, 374.0], ["M9", 169.5, 378.0], ["M9", 169.5, 382.0], ["M9", 169.5, 386.0], ["M9", 179.5, 374.0], ["M9", 179.5, 378.0], ["M9", 179.5, 382.0], ["M9", 179.5, 386.0],
  ["M9", 219.5, 374.0], ["M9", 219.5, 378.0], ["M9", 219.5, 382.0], ["M9", 219.5, 386.0], ["M9", 229.5, 374.0], ["M9", 229.5, 378.0], ["M9", 229.5, 382.0], ["M9", 229.5, 386.0],
  ["M9", 269.5, 374.0], ["M9", 269.5, 378.0], ["M9", 269.5, 382.0], ["M9", 269.5, 386.0], ["M9", 279.5, 374.0], ["M9", 279.5, 378.0], ["M9", 279.5, 382.0], ["M9", 279.5, 386.0],
  ["M9", 19.5, 424.0], ["M9", 19.5, 428.0], ["M9", 19.5, 432.0], ["M9", 19.5, 436.0], ["M9", 29.5, 424.0], ["M9", 29.5, 428.0], ["M9", 29.5, 432.0], ["M9", 29.5, 436.0],
  ["M9", 69.5, 424.0], ["M9", 69.5, 428.0], ["M9", 69.5, 432.0], ["M9", 69.5, 436.0], ["M9", 79.5, 424.0], ["M9", 79.5, 428.0], ["M9", 79.5, 432.0], ["M9", 79.5, 436.0],
  ["M9", 119.5, 424.0], ["M9", 119.5, 428.0], ["M9", 119.5, 432.0], ["M9", 119.5, 436.0], ["M9", 129.5, 424.0], ["M9", 129.5, 428.0], ["M9", 129.5, 432.0], ["M9", 129.5, 436.0],
  ["M9", 169.5, 424.0], ["M9", 169.5, 428.0], ["M9", 169.5, 432.0], ["M9", 169.5, 436.0], ["M9", 179.5, 424.0], ["M9", 179.5, 428.0], ["M9", 179.5, 432.0], ["M9", 179.5, 436.0],
  ["M9", 219.5, 424.0], ["M9", 219.5, 428.0], ["M9", 219.5, 432.0], ["M9", 219.5, 436.0], ["M9", 229.5, 424.0], ["M9", 229.5, 428.0], ["M9", 229.5, 432.0], ["M9", 229.5, 436.0],
  ["M9", 269.5, 424.0], ["M9", 269.5, 428.0], ["M9", 269.5, 432.0], ["M9", 269.5, 436.0], ["M9", 279.5, 424.0], ["M9", 279.5, 428.0], ["M9", 279.5, 432.0], ["M9", 279.5, 436.0],
  ["M9", 19.5, 474.0], ["M9", 19.5, 478.0], ["M9", 19.5, 482.0], ["M9", 19.5, 486.0], ["M9", 29.5, 474.0], ["M9", 29.5, 478.0], ["M9", 29.5, 482.0], ["M9", 29.5, 486.0],
  ["M9", 69.5, 474.0], ["M9", 69.5, 478.0], ["M9", 69.5, 482.0], ["M9", 69.5, 486.0], ["M9", 79.5, 474.0], ["M9", 79.5, 478.0], ["M9", 79.5, 482.0], ["M9", 79.5, 486.0],
  ["M9", 119.5, 474.0], ["M9", 119.5, 478.0], ["M9", 119.5, 482.0], ["M9", 119.5, 486.0], ["M9", 129.5, 474.0], ["M9", 129.5, 478.0], ["M9", 129.5, 482.0], ["M9", 129.5, 486.0],
  ["M9", 169.5, 474.0], ["M9", 169.5, 478.0], ["M9", 169.5, 482.0], ["M9", 169.5, 486.0], ["M9", 179.5, 474.0], ["M9", 179.5, 478.0], ["M9", 179.5, 482.0], ["M9", 179.5, 486.0],
  ["M9", 219.5, 474.0], ["M9", 219.5, 478.0], ["M9", 219.5, 482.0], ["M9", 219.5, 486.0], ["M9", 229.5, 474.0], ["M9", 229.5, 478.0], ["M9", 229.5, 482.0], ["M9", 229.5, 486.0],
  ["M9", 269.5, 474.0], ["M9", 269.5, 478.0], ["M9", 269.5, 482.0], ["M9", 269.5, 486.0], ["M9", 279.5, 474.0], ["M9", 279.5, 478.0], ["M9", 279.5, 482.0], ["M9", 279.5, 486.0],
  ["M9", 19.5, 524.0], ["M9", 19.5, 528.0], ["M9", 19.5, 532.0], ["M9", 19.5, 536.0], ["M9", 29.5, 524.0], ["M9", 29.5, 528.0], ["M9", 29.5, 532.0], ["M9", 29.5, 536.0],
  ["M9", 69.5, 524.0], ["M9", 69.5, 528.0], ["M9", 69.5, 532.0], ["M9", 69.5, 536.0], ["M9", 79.5, 524.0], ["M9", 79.5, 528.0], ["M9", 79.5, 532.0], ["M9", 79.5, 536.0],
  ["M9", 119.5, 524.0], ["M9", 119.5, 528.0], ["M9", 119.5, 532.0], ["M9", 119.5, 536.0], ["M9", 129.5, 524.0], ["M9", 129.5, 528.0], ["M9", 129.5, 532.0], ["M9", 129.5, 536.0],
  ["M9", 169.5, 524.0], ["M9", 169.5, 528.0], ["M9", 169.5, 532.0], ["M9", 169.5, 536.0], ["M9", 179.5, 524.0], ["M9", 179.5, 528.0], ["M9", 179.5, 532.0], ["M9", 179.5, 536.0],
  ["M9", 219.5, 524.0], ["M9", 219.5, 528.0], ["M9", 219.5, 532.0], ["M9", 219.5, 536.0], ["M9", 229.5, 524.0], ["M9", 229.5, 528.0], ["M9", 229.5, 532.0], ["M9", 229.5, 536.0],
  ["M9", 269.5, 524.0], ["M9", 269.5, 528.0], ["M9", 269.5, 532.0], ["M9", 269.5, 536.0], ["M9", 279.5, 524.0], ["M9", 279.5, 528.0], ["M9", 279.5, 532.0], ["M9", 279.5, 536.0],
  ["M9", 19.5, 574.0], ["M9", 19.5, 578.0], ["M9", 19.5, 582.0], ["M9", 19.5, 586.0], ["M9", 29.5, 574.0], ["M9", 29.5, 578.0], ["M9", 29.5, 582.0], ["M9", 29.5, 586.0],
  ["M9", 69.5, 574.0], ["M9", 69.5, 578.0], ["M9", 69.5, 582.0], ["M9", 69.5, 586.0], ["M9", 79.5, 574.0], ["M9", 79.5, 578.0], ["M9", 79.5, 582.0], ["M9", 79.5, 586.0],
  ["M9", 119.5, 574.0], ["M9", 119.5, 578.0], ["M9", 119.5, 582.0], ["M9", 119.5, 586.0], ["M9", 129.5, 574.0], ["M9", 129.5, 578.0], ["M9", 129.5, 582.0], ["M9", 129.5, 586.0],
  ["M9", 169.5, 574.0], ["M9", 169.5, 578.0], ["M9", 169.5, 582.0], ["M9", 169.5, 586.0], ["M9", 179.5, 574.0], ["M9", 179.5, 578.0], ["M9", 179.5, 582.0], ["M9", 179.5, 586.0],
  ["M9", 219.5, 574.0], ["M9", 219.5, 578.0], ["M9", 219.5, 582.0], ["M9", 219.5, 586.0], ["M9", 229.5, 574.0], ["M9", 229.5, 578.0], ["M9", 229.5, 582.0], ["M9", 229.5, 586.0],
  ["M9", 269.5, 574.0], ["M9", 269.5, 578.0], ["M9", 269.5, 582.0], ["M9", 269.5, 586.0], ["M9", 279.5, 574.0], ["M9", 279.5, 578.0], ["M9", 279.5, 582.0], ["M9", 279.5, 586.0],
  ["M9", 19.5, 624.0], ["M9", 19.5, 628.0], ["M9", 19.5, 632.0], ["M9", 19.5, 636.0], ["M9", 29.5, 624.0], ["M9", 29.5, 628.0], ["M9", 29.5, 632.0], ["M9", 29.5, 636.0],
  ["M9", 69.5, 624.0], ["M9", 69.5, 628.0], ["M9", 69.5, 632.0], ["M9", 69.5, 636.0], ["M9", 79.5, 624.0], ["M9", 79.5, 628.0], ["M9", 79.5, 632.0], ["M9", 79.5, 636.0],
  ["M9", 119.5, 624.0], ["M9", 119.5, 628.0], ["M9", 119.5, 632.0], ["M9", 119.5, 636.0], ["M9", 129.5, 624.0], ["M9", 129.5, 628.0], ["M9", 129.5, 632.0], ["M9", 129.5, 636.0],
  ["M9", 169.5, 624.0], ["M9", 169.5, 628.0], ["M9", 169.5, 632.0], ["M9", 169.5, 636.0], ["M9", 179.5, 624.0], ["M9", 179.5, 628.0], ["M9", 179.5, 632.0], ["M9", 179.5, 636.0],
  ["M9", 219.5, 624.0], ["M9", 219.5, 628.0], ["M9", 219.5, 632.0], ["M9", 219.5, 636.0], ["M9", 229.5, 624.0], ["M9", 229.5, 628.0], ["M9", 229.5, 632.0], ["M9", 229.5, 636.0],
  ["M9", 269.5, 624.0], ["M9", 269.5, 628.0], ["M9", 269.5, 632.0], ["M9", 269.5, 636.0], ["M9", 279.5, 624.0], ["M9", 279.5, 628.0], ["M9", 279.5, 632.0], ["M9", 279.5, 636.0],
  ["M9", 19.5, 674.0], ["M9", 19.5, 678.0], ["M9", 19.5, 682.0], ["M9", 19.5, 686.0], ["M9", 29.5, 674.0], ["M9", 29.5, 678.0], ["M9", 29.5, 682.0], ["M9", 29.5, 686.0],
  ["M9", 69.5, 674.0], ["M9", 69.5, 678.0], ["M9", 69.5, 682.0], ["M9", 69.5, 686.0], ["M9", 79.5, 674.0], ["M9", 79.5, 678.0], ["M9", 79.5, 682.0], ["M9", 79.5, 686.0],
  ["M9", 119.5, 674.0], ["M9", 119.5, 678.0], ["M9", 119.5, 682.0], ["M9", 119.5, 686.0], ["M9", 129.5, 674.0], ["M9", 129.5, 678.0], ["M9", 129.5, 682.0], ["M9", 129.5, 686.0],
  ["M9", 169.5, 674.0], ["M9", 169.5, 678.0], ["M9", 169.5, 682.0], ["M9", 169.5, 686.0], ["M9", 179.5, 674.0], ["M9", 179.5, 678.0], ["M9", 179.5, 682.0], ["M9", 179.5, 686.0],
  ["M9", 219.5, 674.0], ["M9", 219.5, 678.0], ["M9", 219.5, 682.0], ["M9", 219.5, 686.0], ["M9", 229.5, 674.0], ["M9", 229.5, 678.0], ["M9", 229.5, 682.0], ["M9", 229.5, 686.0],
  ["M9", 269.5, 674.0], ["M9", 269.5, 678.0], ["M9", 269.5, 682.0], ["M9", 269.5, 686.0], ["M9", 279.5, 674.0], ["M9", 279.5, 678.0], ["M9", 279.5, 682.0], ["M9", 279.5, 686.0],
  ["M9", 19.5, 724.0], ["M9", 19.5, 728.0], ["M9", 19.5, 732.0], ["M9", 19.5, 736.0], ["M9", 29.5, 724.0], ["M9", 29.5, 728.0], ["M9", 29.5, 732.0], ["M9", 29.5, 736.0],
  ["M9", 69.5, 724.0], ["M9", 69.5, 728.0], ["M9", 69.5, 732.0], ["M9", 69.5, 736.0], ["M9", 79.5, 724.0], ["M9", 79.5, 728.0], ["M9", 79.5, 732.0], ["M9", 79.5, 736.0],
  ["M9", 119.5, 724.0], ["M9", 119.5, 728.0], ["M9", 119.5, 732.0], ["M9", 119.5, 736.0], ["M9", 129.5, 724.0], ["M9", 129.5, 728.0], ["M9", 129.5, 732.0], ["M9", 129.5, 736.0],
  ["M9", 169.5, 724.0], ["M9", 169.5, 728.0], ["M9", 169.5, 732.0], ["M9", 169.5, 736.0], ["M9", 179.5, 724.0], ["M9", 179.5, 728.0], ["M9", 179.5, 732.0], ["M9", 179.5, 736.0],
  ["M9", 219.5, 724.0], ["M9", 219.5, 728.0], ["M9", 219.5, 732.0], ["M9", 219.5, 736.0], ["M9", 229.5, 724.0], ["M9", 229.5, 728.0], ["M9", 229.5, 732.0], ["M9", 229.5, 736.0],
  ["M9", 269.5, 724.0], ["M9", 269.5, 728.0], ["M9", 269.5, 732.0], ["M9", 269.5, 736.0], ["M9", 279.5, 724.0], ["M9", 279.5, 728.0], ["M9", 279.5, 732.0], ["M9", 279.5, 736.0],
  ["M9", 19.5, 774.0], ["M9", 19.5, 778.0], ["M9", 19.5, 782.0], ["M9", 19.5, 786.0], ["M9", 29.5, 774.0], ["M9", 29.5, 778.0], ["M9", 29.5, 782.0], ["M9", 29.5, 786.0],
  ["M9", 69.5, 774.0], ["M9", 69.5, 778.0], ["M9", 69.5, 782.0], ["M9", 69.5, 786.0], ["M9", 79.5, 774.0], ["M9", 79.5, 778.0], ["M9", 79.5, 782.0], ["M9", 79.5, 786.0],
  ["M9", 119.5, 774.0], ["M9", 119.5, 778.0], ["M9", 119.5, 782.0], ["M9", 119.5, 786.0], ["M9", 129.5, 774.0], ["M9", 129.5, 778.0], ["M9", 129.5, 782.0], ["M9", 129.5, 786.0],
  ["M9", 169.5, 774.0], ["M9", 169.5, 778.0], ["M9", 169.5, 782.0], ["M9", 169.5, 786.0], ["M9", 179.5, 774.0], ["M9", 179.5, 778.0], ["M9", 179.5, 782.0], ["M9", 179.5, 786.0],
  ["M9", 219.5, 774.0], ["M9", 219.5, 778.0], ["M9", 219.5, 782.0], ["M9", 219.5, 786.0], ["M9", 229.5, 774.0], ["M9", 229.5, 778.0], ["M9", 229.5, 782.0], ["M9", 229.5, 786.0],
  ["M9", 269.5, 774.0], ["M9", 269.5, 778.0], ["M9", 269.5, 782.0], ["M9", 269.5, 786.0], ["M9", 279.5, 774.0], ["M9", 279.5, 778.0], ["M9", 279.5, 782.0], ["M9", 279.5, 786.0],
  ["M9", 19.5, 824.0], ["M9", 19.5, 828.0], ["M9", 19.5, 832.0], ["M9", 19.5, 836.0], ["M9", 29.5, 824.0], ["M9", 29.5, 828.0], ["M9", 29.5, 832.0], ["M9", 29.5, 836.0],
  ["M9", 69.5, 824.0], ["M9", 69.5, 828.0], ["M9", 69.5, 832.0], ["M9", 69.5, 836.0], ["M9", 79.5, 824.0], ["M9", 79.5, 828.0], ["M9", 79.5, 832.0], ["M9", 79.5, 836.0],
  ["M9", 119.5, 824.0], ["M9", 119.5, 828.0], ["M9", 119.5, 832.0], ["M9", 119.5, 836.0], ["M9", 129.5, 824.0], ["M9", 129.5, 828.0], ["M9", 129.5, 832.0], ["M9", 129.5, 836.0],
  ["M9", 169.5, 824.0], ["M9", 169.5, 828.0], ["M9", 169.5, 832.0], ["M9", 169.5, 836.0], ["M9", 179.5, 824.0], ["M9", 179.5, 828.0], ["M9", 179.5, 832.0], ["M9", 179.5, 836.0],
  ["M9", 219.5, 824.0], ["M9", 219.5, 828.0], ["M9", 219.5, 832.0], ["M9", 219.5, 836.0], ["M9", 229.5, 824.0], ["M9", 229.5, 828.0], ["M9", 229.5, 832.0], ["M9", 229.5, 836.0],
  ["M9", 269.5, 824.0], ["M9", 269.5, 828.0], ["M9", 269.5, 832.0], ["M9", 269.5, 836.0], ["M9", 279.5, 824.0], ["M9", 279.5, 828.0], ["M9", 279.5, 832.0], ["M9", 279.5, 836.0],
]
sources.VSS = [
  ["M9", 14.5, 49.0], ["M9", 14.5, 53.0], ["M9", 14.5, 57.0], ["M9", 14.5, 61.0], ["M9", 24.5, 49.0], ["M9", 24.5, 53.0], ["M9", 24.5, 57.0], ["M9", 24.5, 61.0],
  ["M9", 64.5, 49.0], ["M9", 64.5, 53.0], ["M9", 64.5, 57.0], ["M9", 64.5, 61.0], ["M9", 74.5, 49.0], ["M9", 74.5, 53.0], ["M9", 74.5, 57.0], ["M9", 74.5, 61.0],
  ["M9", 114.5, 49.0], ["M9", 114.5, 53.0], ["M9", 114.5, 57.0], ["M9", 114.5, 61.0], ["M9", 124.5, 49.0], ["M9", 124.5, 53.0], ["M9", 124.5, 57.0], ["M9", 124.5, 61.0],
  ["M9", 164.5, 49.0], ["M9", 164.5, 53.0], ["M9", 164.5, 57.0], ["M9", 164.5, 61.0], ["M9", 174.5, 49.0], ["M9", 174.5, 53.0], ["M9", 174.5, 57.0], ["M9", 174.5, 61.0],
  ["M9", 214.5, 49.0], ["M9", 214.5, 53.0], ["M9", 214.5, 57.0], ["M9", 214.5, 61.0], ["M9", 224.5, 49.0], ["M9", 224.5, 53.0], ["M9", 224.5, 57.0], ["M9", 224.5, 61.0],
  ["M9", 264.5, 49.0], ["M9", 264.5, 53.0], ["M9", 264.5, 57.0], ["M9", 264.5, 61.0], ["M9", 274.5, 49.0], ["M9", 274.5, 53.0], ["M9", 274.5, 57.0], ["M9", 274.5, 61.0],
  ["M9", 14.5, 99.0], ["M9", 14.5, 103.0], ["M9", 14.5, 107.0], ["M9", 14.5, 111.0], ["M9", 24.5, 99.0], ["M9", 24.5, 103.0], ["M9", 24.5, 107.0], ["M9", 24.5, 111.0],
  ["M9", 64.5, 99.0], ["M9", 64.5, 103.0], ["M9", 64.5, 107.0], ["M9", 64.5, 111.0], ["M9", 74.5, 99.0], ["M9", 74.5, 103.0], ["M9", 74.5, 107.0], ["M9", 74.5, 111.0],
  ["M9", 114.5, 99.0], ["M9", 114.5, 103.0], ["M9", 114.5, 107.0], ["M9", 114.5, 111.0], ["M9", 124.5, 99.0], ["M9", 124.5, 103.0], ["M9", 124.5, 107.0], ["M9", 124.5, 111.0],
  ["M9", 164.5, 99.0], ["M9", 164.5, 103.0], ["M9", 164.5, 107.0], ["M9", 164.5, 111.0], ["M9", 174.5, 99.0], ["M9", 174.5, 103.0], ["M9", 174.5, 107.0], ["M9", 174.5, 111.0],
  ["M9", 214.5, 99.0], ["M9", 214.5, 103.0], ["M9", 214.5, 107.0], ["M9", 214.5, 111.0], ["M9", 224.5, 99.0], ["M9", 224.5, 103.0], ["M9", 224.5, 107.0], ["M9", 224.5, 111.0],
  ["M9", 264.5, 99.0], ["M9", 264.5, 103.0], ["M9", 264.5, 107.0], ["M9", 264.5, 111.0], ["M9", 274.5, 99.0], ["M9", 274.5, 103.0], ["M9", 274.5, 107.0], ["M9", 274.5, 111.0],
  ["M9", 14.5, 149.0], ["M9", 14.5, 153.0], ["M9", 14.5, 157.0], ["M9", 14.5, 161.0], ["M9", 24.5, 149.0], ["M9", 24.5, 153.0], ["M9", 24.5, 157.0], ["M9", 24.5, 161.0],
  ["M9", 64.5, 149.0], ["M9", 64.5, 153.0], ["M9", 64.5, 157.0], ["M9", 64.5, 161.0], ["M9", 74.5, 149.0], ["M9", 74.5, 153.0], ["M9", 74.5, 157.0], ["M9", 74.5, 161.0],
  ["M9", 114.5, 149.0], ["M9", 114.5, 153.0], ["M9", 114.5, 157.0], ["M9", 114.5, 161.0], ["M9", 124.5, 149.0], ["M9", 124.5, 153.0], ["M9", 124.5, 157.0], ["M9", 124.5, 161.0],
  ["M9", 164.5, 149.0], ["M9", 164.5, 153.0], ["M9", 164.5, 157.0], ["M9", 164.5, 161.0], ["M9", 174.5, 149.0], ["M9", 174.5, 153.0], ["M9", 174.5, 157.0], ["M9", 174.5, 161.0],
  ["M9", 214.5, 149.0], ["M9", 214.5, 153.0], ["M9", 214.5, 157.0], ["M9", 214.5, 161.0], ["M9", 224.5, 149.0], ["M9", 224.5, 153.0], ["M9", 224.5, 157.0], ["M9", 224.5, 161.0],
  ["M9", 264.5, 149.0], ["M9", 264.5, 153.0], ["M9", 264.5, 157.0], ["M9", 264.5, 161.0], ["M9", 274.5, 149.0], ["M9", 274.5, 153.0], ["M9", 274.5, 157.0], ["M9", 274.5, 161.0],
  ["M9", 14.5, 199.0], ["M9", 14.5, 203.0], ["M9", 14.5, 207.0], ["M9", 14.5, 211.0], ["M9", 24.5, 199.0], ["M9", 24.5, 203.0], ["M9", 24.5, 207.0], ["M9", 24.5, 211.0],
  ["M9", 64.5, 199.0], ["M9", 64.5, 203.0], ["M9", 64.5, 207.0], ["M9", 64.5, 211.0], ["M9", 74.5, 199.0], ["M9", 74.5, 203.0], ["M9", 74.5, 207.0], ["M9", 74.5, 211.0],
  ["M9", 114.5, 199.0], ["M9", 114.5, 203.0], ["M9", 114.5, 207.0], ["M9", 114.5, 211.0], ["M9", 124.5, 199.0], ["M9", 124.5, 203.0], ["M9", 124.5, 207.0], ["M9", 124.5, 211.0],
  ["M9", 164.5, 199.0], ["M9", 164.5, 203.0], ["M9", 164.5, 207.0], ["M9", 164.5, 211.0], ["M9", 174.5, 199.0], ["M9", 174.5, 203.0], ["M9", 174.5, 207.0], ["M9", 174.5, 211.0],
  ["M9", 214.5, 199.0], ["M9", 214.5, 203.0], ["M9", 214.5, 207.0], ["M9", 214.5, 211.0], ["M9", 224.5, 199.0], ["M9", 224.5, 203.0], ["M9", 224.5, 207.0], ["M9", 224.5, 211.0],
  ["M9", 264.5, 199.0], ["M9", 264.5, 203.0], ["M9", 264.5, 207.0], ["M9", 264.5, 211.0], ["M9", 274.5, 199.0], ["M9", 274.5, 203.0], ["M9", 274.5, 207.0], ["M9", 274.5, 211.0],
  ["M9", 14.5, 249.0], ["M9", 14.5, 253.0], ["M9", 14.5, 257.0], ["M9", 14.5, 261.0], ["M9", 24.5, 249.0], ["M9", 24.5, 253.0], ["M9", 24.5, 257.0], ["M9", 24.5, 261.0],
  ["M9", 64.5, 249.0], ["M9", 64.5, 253.0], ["M9", 64.5, 257.0], ["M9", 64.5, 261.0], ["M9", 74.5, 249.0], ["M9", 74.5, 253.0], ["M9", 74.5, 257.0], ["M9", 74.5, 261.0],
  ["M9", 114.5, 249.0], ["M9", 114.5, 253.0], ["M9", 114.5, 257.0], ["M9", 114.5, 261.0], ["M9", 124.5, 249.0], ["M9", 124.5, 253.0], ["M9", 124.5, 257.0], ["M9", 124.5, 261.0],
  ["M9", 164.5, 249.0], ["M9", 164.5, 253.0], ["M9", 164.5, 257.0], ["M9", 164.5, 261.0], ["M9", 174.5, 249.0], ["M9", 174.5, 253.0], ["M9", 174.5, 257.0], ["M9", 174.5, 261.0],
  ["M9", 214.5, 249.0], ["M9", 214.5, 253.0], ["M9", 214.5, 257.0], ["M9", 214.5, 261.0], ["M9", 224.5, 249.0], ["M9", 224.5, 253.0], ["M9", 224.5, 257.0], ["M9", 224.5, 261.0],
  ["M9", 264.5, 249.0], ["M9", 264.5, 253.0], ["M9", 264.5, 257.0], ["M9", 264.5, 261.0], ["M9", 274.5, 249.0], ["M9", 274.5, 253.0], ["M9", 274.5, 257.0], ["M9", 274.5, 261.0],
  ["M9", 14.5, 299.0], ["M9", 14.5, 303.0], ["M9", 14.5, 307.0], ["M9", 14.5, 311.0], ["M9", 24.5, 299.0], ["M9", 24.5, 303.0], ["M9", 24.5, 307.0], ["M9", 24.5, 311.0],
  ["M9", 64.5, 299.0], ["M9", 64.5, 303.0], ["M9", 64.5, 307.0], ["M9", 64.5, 311.0], ["M9", 74.5, 299.0], ["M9", 74.5, 303.0], ["M9", 74.5, 307.0], ["M9", 74.5, 311.0],
  ["M9", 114.5, 299.0], ["M9", 114.5, 303.0], ["M9", 114.5, 307.0], ["M9", 114.5, 311.0], ["M9", 124.5, 299.0], ["M9", 124.5, 303.0], ["M9", 124.5, 307.0], ["M9", 124.5, 311.0],
  ["M9", 164.5, 299.0], ["M9", 164.5, 303.0], ["M9", 164.5, 307.0], ["M9", 164.5, 311.0], ["M9", 174.5, 299.0], ["M9", 174.5, 303.0], ["M9", 174.5, 307.0], ["M9", 174.5, 311.0],
  ["M9", 214.5, 299.0], ["M9", 214.5, 303.0], ["M9", 214.5, 307.0], ["M9", 214.5, 311.0], ["M9", 224.5, 299.0], ["M9", 224.5, 303.0], ["M9", 224.5, 307.0], ["M9", 224.5, 311.0],
  ["M9", 264.5, 299.0], ["M9", 264.5, 303.0], ["M9", 264.5, 307.0], ["M9", 264.5, 311.0], ["M9", 274.5, 299.0], ["M9", 274.5, 303.0], ["M9", 274.5, 307.0], ["M9", 274.5, 311.0],
  ["M9", 14.5, 349.0], ["M9", 14.5, 353.0], ["M9", 14.5, 357.0], ["M9", 14.5, 361.0], ["M9", 24.5, 349.0], ["M9", 24.5, 353.0], ["M9", 24.5, 357.0], ["M9", 24.5, 361.0],
  ["M9", 64.5, 349.0], ["M9", 64.5, 353.0], ["M9", 64.5, 357.0], ["M9", 64.5, 361.0], ["M9", 74.5, 349.0], ["M9", 74.5, 353.0], ["M9", 74.5, 357.0], ["M9", 74.5, 361.0],
  ["M9", 114.5, 349.0], ["M9", 114.5, 353.0], ["M9", 114.5, 357.0], ["M9", 114.5, 361.0], ["M9", 124.5, 349.0], ["M9", 124.5, 353.0], ["M9", 124.5, 357.0], ["M9", 124.5, 361.0],
  ["M9", 164.5, 349.0], ["M9", 164.5, 353.0], ["M9", 164.5, 357.0], ["M9", 164.5, 361.0], ["M9", 174.5, 349.0], ["M9", 174.5, 353.0], ["M9", 174.5, 357.0], ["M9", 174.5, 361.0],
  ["M9", 214.5, 349.0], ["M9", 214.5, 353.0], ["M9", 214.5, 357.0], ["M9", 214.5, 361.0], ["M9", 224.5, 349.0], ["M9", 224.5, 353.0], ["M9", 224.5, 357.0], ["M9", 224.5, 361.0],
  ["M9", 264.5, 349.0], ["M9", 264.5, 353.0], ["M9", 264.5, 357.0], ["M9", 264.5, 361.0], ["M9", 274.5, 349.0], ["M9", 274.5, 353.0], ["M9", 274.5, 357.0], ["M9", 274.5, 361.0],
  ["M9", 14.5, 399.0], ["M9", 14.5, 403.0], ["M9", 14.5, 407.0], ["M9", 14.5, 411.0], ["M9", 24.5, 399.0], ["M9", 24.5, 403.0], ["M9", 24.5, 407.0], ["M9", 24.5, 411.0],
  ["M9", 64.5, 399.0], ["M9", 64.5, 403.0], ["M9", 64.5, 407.0], ["M9", 64.5, 411.0], ["M9", 74.5, 399.0], ["M9", 74.5, 403.0], ["M9", 74.5, 407.0], ["M9", 74.5, 411.0],
  ["M9", 114.5, 399.0], ["M9", 114.5, 403.0], ["M9", 114.5, 407.0], ["M9", 114.5, 411.0], ["M9", 124.5, 399.0], ["M9", 124.5, 403.0], ["M9", 124.5, 407.0], ["M9", 124.5, 411.0],
  ["M9", 164.5, 399.0], ["M9", 164.5, 403.0], ["M9", 164.5, 407.0], ["M9", 164.5, 411.0], ["M9", 174.5, 399.0], ["M9", 174.5, 403.0], ["M9", 174.5, 407.0], ["M9", 174.5, 411.0],
  ["M9", 214.5, 399.0], ["M9", 214.5, 403.0], ["M9", 214.5, 407.0], ["M9", 214.5, 411.0], ["M9", 224.5, 399.0], ["M9", 224.5, 403.0], ["M9", 224.5, 407.0], ["M9", 224.5, 411.0],
  ["M9", 264.5, 399.0], ["M9", 264.5, 403.0], ["M9", 264.5, 407.0], ["M9", 264.5, 411.0], ["M9", 274.5, 399.0], ["M9", 274.5, 403.0], ["M9", 274.5, 407.0], ["M9", 274.5, 411.0],
  ["M9", 14.5, 449.0], ["M9", 14.5, 453.0], ["M9", 14.5, 457.0], ["M9", 14.5, 461.0], ["M9", 24.5, 449.0], ["M9", 24.5, 453.0], ["M9", 24.5, 457.0], ["M9", 24.5, 461.0],
  ["M9", 64.5, 449.0], ["M9", 64.5, 453.0], ["M9", 64.5, 457.0], ["M9", 64.5, 461.0], ["M9", 74.5, 449.0], ["M9", 74.5, 453.0], ["M9", 74.5, 457.0], ["M9", 74.5, 461.0],
  ["M9", 114.5, 449.0], ["M9", 114.5, 453.0], ["M9", 114.5, 457.0], ["M9", 114.5, 461.0], ["M9", 124.5, 449.0], ["M9", 124.5, 453.0], ["M9", 124.5, 457.0], ["M9", 124.5, 461.0],
  ["M9", 164.5, 449.0], ["M9", 164.5, 453.0], ["M9", 164.5, 457.0], ["M9", 164.5, 461.0], ["M9", 174.5, 449.0], ["M9", 174.5, 453.0], ["M9", 174.5, 457.0], ["M9", 174.5, 461.0],
  ["M9", 214.5, 449.0], ["M9", 214.5, 453.0], ["M9", 214.5, 457.0], ["M9", 214.5, 461.0], ["M9", 224.5, 449.0], ["M9", 224.5, 453.0], ["M9", 224.5, 457.0], ["M9", 224.5, 461.0],
  ["M9", 264.5, 449.0], ["M9", 264.5, 453.0], ["M9", 264.5, 457.0], ["M9", 264.5, 461.0], ["M9", 274.5, 449.0], ["M9", 274.5, 453.0], ["M9", 274.5, 457.0], ["M9", 274.5, 461.0],
  ["M9", 14.5, 499.0], ["M9", 14.5, 503.0], ["M9", 14.5, 507.0], ["M9", 14.5, 511.0], ["M9", 24.5, 499.0], ["M9", 24.5, 503.0], ["M9", 24.5, 507.0], ["M9", 24.5, 511.0],
  ["M9", 64.5, 499.0], ["M9", 64.5, 503.0], ["M9", 64.5, 507.0], ["M9", 64.5, 511.0], ["M9", 74.5, 499.0], ["M9", 74.5, 503.0], ["M9", 74.5, 507.0], ["M9", 74.5, 511.0],
  ["M9", 114.5, 499.0], ["M9", 114.5, 503.0], ["M9", 114.5, 507.0], ["M9", 114.5, 511.0], ["M9", 124.5, 499.0], ["M9", 124.5, 503.0], ["M9", 124.5, 507.0], ["M9", 124.5, 511.0],
  ["M9", 164.5, 499.0], ["M9", 164.5, 503.0], ["M9", 164.5, 507.0], ["M9", 164.5, 511.0], ["M9", 174.5, 499.0], ["M9", 174.5, 503.0], ["M9", 174.5, 507.0], ["M9", 174.5, 511.0],
  ["M9", 214.5, 499.0], ["M9", 214.5, 503.0], ["M9", 214.5, 507.0], ["M9", 214.5, 511.0], ["M9", 224.5, 499.0], ["M9", 224.5, 503.0], ["M9", 224.5, 507.0], ["M9", 224.5, 511.0],
  ["M9", 264.5, 499.0], ["M9", 264.5, 503.0], ["M9", 264.5, 507.0], ["M9", 264.5, 511.0], ["M9", 274.5, 499.0], ["M9", 274.5, 503.0], ["M9", 274.5, 507.0], ["M9", 274.5, 511.0],
  ["M9", 14.5, 549.0], ["M9", 14.5, 553.0], ["M9", 14.5, 557.0], ["M9", 14.5, 561.0], ["M9", 24.5, 549.0], ["M9", 24.5, 553.0], ["M9", 24.5, 557.0], ["M9", 24.5, 561.0],
  ["M9", 64.5, 549.0], ["M9", 64.5, 553.0], ["M9", 64.5, 557.0], ["M9", 64.5, 561.0], ["M9", 74.5, 549.0], ["M9", 74.5, 553.0], ["M9", 74.5, 557.0], ["M9", 74.5, 561.0],
  ["M9", 114.5, 549.0], ["M9", 114.5, 553.0], ["M9", 114.5, 557.0], ["M9", 114.5, 561.0], ["M9", 124.5, 549.0], ["M9", 124.5, 553.0], ["M9", 124.5, 557.0], ["M9", 124.5, 561.0],
  ["M9", 164.5, 549.0], ["M9", 164.5, 553.0], ["M9", 164.5, 557.0], ["M9", 164.5, 561.0], ["M9", 174.5, 549.0], ["M9", 174.5, 553.0], ["M9", 174.5, 557.0], ["M9", 174.5, 561.0],
  ["M9", 214.5, 549.0], ["M9", 214.5, 553.0], ["M9", 214.5, 557.0], ["M9", 214.5, 561.0], ["M9", 224.5, 549.0], ["M9", 224.5, 553.0], ["M9", 224.5, 557.0], ["M9", 224.5, 561.0],
  ["M9", 264.5, 549.0], ["M9", 264.5, 553.0], ["M9", 264.5, 557.0], ["M9", 264.5, 561.0], ["M9", 274.5, 549.0], ["M9", 274.5, 553.0], ["M9", 274.5, 557.0], ["M9", 274.5, 561.0],
  ["M9", 14.5, 599.0], ["M9", 14.5, 603.0], ["M9", 14.5, 607.0], ["M9", 14.5, 611.0], ["M9", 24.5, 599.0], ["M9", 24.5, 603.0], ["M9", 24.5, 607.0], ["M9", 24.5, 611.0],
  ["M9", 64.5, 599.0], ["M9", 64.5, 603.0], ["M9", 64.5, 607.0], ["M9", 64.5, 611.0], ["M9", 74.5, 599.0], ["M9", 74.5, 603.0], ["M9", 74.5, 607.0], ["M9", 74.5, 611.0],
  ["M9", 114.5, 599.0], ["M9", 114.5, 603.0], ["M9", 114.5, 607.0], ["M9", 114.5, 611.0], ["M9", 124.5, 599.0], ["M9", 124.5, 603.0], ["M9", 124.5, 607.0], ["M9", 124.5, 611.0],
  ["M9", 164.5, 599.0], ["M9", 164.5, 603.0], ["M9", 164.5, 607.0], ["M9", 164.5, 611.0], ["M9", 174.5, 599.0], ["M9", 174.5, 603.0], ["M9", 174.5, 607.0], ["M9", 174.5, 611.0],
  ["M9", 214.5, 599.0], ["M9", 214.5, 603.0], ["M9", 214.5, 607.0], ["M9", 214.5, 611.0], ["M9", 224.5, 599.0], ["M9", 224.5, 603.0], ["M9", 224.5, 607.0], ["M9", 224.5, 611.0],
  ["M9", 264.5, 599.0], ["M9", 264.5, 603.0], ["M9", 264.5, 607.0], ["M9", 264.5, 611.0], ["M9", 274.5, 599.0], ["M9", 274.5, 603.0], ["M9", 274.5, 607.0], ["M9", 274.5, 611.0],
  ["M9", 14.5, 649.0], ["M9", 14.5, 653.0], ["M9", 14.5, 657.0], ["M9", 14.5, 661.0], ["M9", 24.5, 649.0], ["M9", 24.5, 653.0], ["M9", 24.5, 657.0], ["M9", 24.5, 661.0],
  ["M9", 64.5, 649.0], ["M9", 64.5, 653.0], ["M9", 64.5, 657.0], ["M9", 64.5, 661.0], ["M9", 74.5, 649.0], ["M9", 74.5, 653.0], ["M9", 74.5, 657.0], ["M9", 74.5, 661.0],
  ["M9", 114.5, 649.0], ["M9", 114.5, 653.0], ["M9", 114.5, 657.0], ["M9", 114.5, 661.0], ["M9", 124.5, 649.0], ["M9", 124.5, 653.0], ["M9", 124.5, 657.0], ["M9", 124.5, 661.0],
  ["M9", 164.5, 649.0], ["M9", 164.5, 653.0], ["M9", 164.5, 657.0], ["M9", 164.5, 661.0], ["M9", 174.5, 649.0], ["M9", 174.5, 653.0], ["M9", 174.5, 657.0], ["M9", 174.5, 661.0],
  ["M9", 214.5, 649.0], ["M9", 214.5, 653.0], ["M9", 214.5, 657.0], ["M9", 214.5, 661.0], ["M9", 224.5, 649.0], ["M9", 224.5, 653.0], ["M9", 224.5, 657.0], ["M9", 224.5, 661.0],
  ["M9", 264.5, 649.0], ["M9", 264.5, 653.0], ["M9", 264.5, 657.0], ["M9", 264.5, 661.0], ["M9", 274.5, 649.0], ["M9", 274.5, 653.0], ["M9", 274.5, 657.0], ["M9", 274.5, 661.0],
  ["M9", 14.5, 699.0], ["M9", 14.5, 703.0], ["M9", 14.5, 707.0], ["M9", 14.5, 711.0], ["M9", 24.5, 699.0], ["M9", 24.5, 703.0], ["M9", 24.5, 707.0], ["M9", 24.5, 711.0],
  ["M9", 64.5, 699.0], ["M9", 64.5, 703.0], ["M9", 64.5, 707.0], ["M9", 64.5, 711.0], ["M9", 74.5, 699.0], ["M9", 74.5, 703.0], ["M9", 74.5, 707.0], ["M9", 74.5, 711.0],
  ["M9", 114.5, 699.0], ["M9", 114.5, 703.0], ["M9", 114.5, 707.0], ["M9", 114.5, 711.0], ["M9", 124.5, 699.0], ["M9", 124.5, 703.0], ["M9", 124.5, 707.0], ["M9", 124.5, 711.0],
  ["M9", 164.5, 699.0], ["M9", 164.5, 703.0], ["M9", 164.5, 707.0], ["M9", 164.5, 711.0], ["M9", 174.5, 699.0], ["M9", 174.5, 703.0], ["M9", 174.5, 707.0], ["M9", 174.5, 711.0],
  ["M9", 214.5, 699.0], ["M9", 214.5, 703.0], ["M9", 214.5, 707.0], ["M9", 214.5, 711.0], ["M9", 224.5, 699.0], ["M9", 224.5, 703.0], ["M9", 224.5, 707.0], ["M9", 224.5, 711.0],
  ["M9", 264.5, 699.0], ["M9", 264.5, 703.0], ["M9", 264.5, 707.0], ["M9", 264.5, 711.0], ["M9", 274.5, 699.0], ["M9", 274.5, 703.0], ["M9", 274.5, 707.0], ["M9", 274.5, 711.0],
  ["M9", 14.5, 749.0], ["M9", 14.5, 753.0], ["M9", 14.5, 757.0], ["M9", 14.5, 761.0], ["M9", 24.5, 749.0], ["M9", 24.5, 753.0], ["M9", 24.5, 757.0], ["M9", 24.5, 761.0],
  ["M9", 64.5, 749.0], ["M9", 64.5, 753.0], ["M9", 64.5, 757.0], ["M9", 64.5, 761.0], ["M9", 74.5, 749.0], ["M9", 74.5, 753.0], ["M9", 74.5, 757.0], ["M9", 74.5, 761.0],
  ["M9", 114.5, 749.0], ["M9", 114.5, 753.0], ["M9", 114.5, 757.0], ["M9", 114.5, 761.0], ["M9", 124.5, 749.0], ["M9", 124.5, 753.0], ["M9", 124.5, 757.0], ["M9", 124.5, 761.0],
  ["M9", 164.5, 749.0], ["M9", 164.5, 753.0], ["M9", 164.5, 757.0], ["M9", 164.5, 761.0], ["M9", 174.5, 749.0], ["M9", 174.5, 753.0], ["M9", 174.5, 757.0], ["M9", 174.5, 761.0],
  ["M9", 214.5, 749.0], ["M9", 214.5, 753.0], ["M9", 214.5, 757.0], ["M9", 214.5, 761.0], ["M9", 224.5, 749.0], ["M9", 224.5, 753.0], ["M9", 224.5, 757.0], ["M9", 224.5, 761.0],
  ["M9", 264.5, 749.0], ["M9", 264.5, 753.0], ["M9", 264.5, 757.0], ["M9", 264.5, 761.0], ["M9", 274.5, 749.0], ["M9", 274.5, 753.0], ["M9", 274.5, 757.0], ["M9", 274.5, 761.0],
  ["M9", 14.5, 799.0], ["M9", 14.5, 803.0], ["M9", 14.5, 807.0], ["M9", 14.5, 811.0], ["M9", 24.5, 799.0], ["M9", 24.5, 803.0], ["M9", 24.5, 807.0], ["M9", 24.5, 811.0],
  ["M9", 64.5, 799.0], ["M9", 64.5, 803.0], ["M9", 64.5, 807.0], ["M9", 64.5, 811.0], ["M9", 74.5, 799.0], ["M9", 74.5, 803.0], ["M9", 74.5, 807.0], ["M9", 74.5, 811.0],
  ["M9", 114.5, 799.0], ["M9", 114.5, 803.0], ["M9", 114.5, 807.0], ["M9", 114.5, 811.0], ["M9", 124.5, 799.0], ["M9", 124.5, 803.0], ["M9", 124.5, 807.0], ["M9", 124.5, 811.0],
  ["M9", 164.5, 799.0], ["M9", 164.5, 803.0], ["M9", 164.5, 807.0], ["M9", 164.5, 811.0], ["M9", 174.5, 799.0], ["M9", 174.5, 803.0], ["M9", 174.5, 807.0], ["M9", 174.5, 811.0],
  ["M9", 214.5, 799.0], ["M9", 214.5, 803.0], ["M9", 214.5, 807.0], ["M9", 214.5, 811.0], ["M9", 224.5, 799.0], ["M9", 224.5, 803.0], ["M9", 224.5, 807.0], ["M9", 224.5, 811.0],
  ["M9", 264.5, 799.0], ["M9", 264.5, 803.0], ["M9", 264.5, 807.0], ["M9", 264.5, 811.0], ["M9", 274.5, 799.0], ["M9", 274.5, 803.0], ["M9", 274.5, 807.0], ["M9", 274.5, 811.0],
]
