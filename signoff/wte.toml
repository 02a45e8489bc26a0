# the mission grade: core_clk 1,000 ps, cfg_clk 2,000 ps, trace_clk 1,250 ps
include = "signoff/wte.limits.toml"
design = "design.json"

# core_clk and cfg_clk come from one source and are edge-aligned at the pins
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/wte/synth/wte.synth.v"
def = "build/wte/pnr/6_final.def"
gds = "build/wte/pnr/6_final.gds"

# the speed grade that the constraints' functional periods follow
[[mode]]
name = "func"
sdc = ["constraints/wte_func.sdc"]
vars = { WTE_GRADE = "mission" }

[[mode]]
name = "shift"
sdc = ["constraints/wte_shift.sdc"]
vars = { WTE_GRADE = "mission" }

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
