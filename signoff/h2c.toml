include = "signoff/h2c.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/h2c_engine.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/h2c_func.sdc"]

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

# The abstract and the timing models are committed as generated views; make views rebuilds them
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
