include = "signoff/wte_eco1.limits.toml"
design = "build/eco1/src/design.json"

# core_clk and cfg_clk come from one source and are edge-aligned at the pins
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/wte.synth.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wte_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# in functional mode each chain's scan_in and scan_out are ports of the chain's own domain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "trace_rst_n"]
modes = ["func"]
reason = "each domain's raw reset is asynchronous and reaches only its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.wr_gray", "u_out_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.core_req", "u_out_fifo.trace_req", "u_out_fifo.trace_ack"]
reason = "reset indications between the core and trace sides, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.last_flags"]
reason = "last flags of FIFO entries, read only behind the synchronized write pointer"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

# the ECO adds gates on the routed 1.0 layout and moves nothing that was there
[frozen]
start = "build/wte/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the drop flags by a gate-level patch on the routed 1.0 layout"

# goals from the count before the first ECO run
# 72 gates: per SM 15 AND4 and one NAND3 over the 48 counter bits and one AO21 into the read
# data, and four gates for the STATUS read select. Up to eight buffers may follow for wire length.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 280 nets change: 192 counter outputs, 12 select inputs and the 4 old read-data inputs gain a
# sink, and 72 nets are new. The router may move up to a quarter as many neighbours.
[[goal]]
figure = "nets_rerouted"
max = 350
