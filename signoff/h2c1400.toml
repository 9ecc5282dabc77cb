# The 1.4 GHz grade: the block's RTL in the grade's copy, laid out at 714 ps in the 1.2 GHz grade's outline
include = "signoff/h2c1400.limits.toml"
name = "h2c1400"
design = "grade/design.json"
patience = 3

[files]
synth = "build/grade/build/synth/h2c_engine.v"
def = "build/grade/build/pnr/6_final.def"
gds = "build/grade/build/pnr/6_final.gds"

# The grade takes the 1.2 GHz grade's slot in the chip: its outline, pins and pin order stay those of that layout
[frozen]
start = "build/pnr/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade takes the same slot and pins as the 1.2 GHz grade"

# The grade's own target beyond the specification's: hold at FF keeps 5 ps in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["grade/constraints/h2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/h2c_shift.sdc"]

# Scan ports carry no budget in the specification. In func, where scan_en is held low and no shift path is live, they
# get 400 ps, about half the core period at 833 ps and 56% of it at 714 ps; in shift, a fifth of the tester period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of a chain segment for half a cycle where the chain changes clock"

# The register port's request and the core's acknowledge each cross through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.port_req"]
reason = "four-phase handshake between reg_clk and clk, one synchronizer each way"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.stage1", "u_reg_port.u_req_sync.stage1"]
modes = ["func"]
reason = "the register-port reset enters the port through its own two-stage synchronizer, and masks the request where it enters the core's"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_addr", "u_reg_port.port_we", "u_reg_port.port_wdata"]
reason = "held still while the request is high; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_registers.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "still since the access; reg_rdata loads it once the synchronized acknowledge rises"

# The grade's abstract and timing models are committed as generated views; make grade-views rebuilds them
[[rebuilt]]
committed = "grade/views/*.lef"
built = "build/grade/build/handoff/*.lef"

[[rebuilt]]
committed = "grade/views/*.lib"
built = "build/grade/build/handoff/*.lib"
