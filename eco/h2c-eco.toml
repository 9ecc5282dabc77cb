# The start-spacing ECO on the release 1.1 layout: the patched RTL, its synthesis as the reference, and the layout
# that the ECO stage made from the signed-off database
include = "signoff/h2c.limits.toml"
name = "h2c-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/src/build/synth/h2c_engine.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

# Against the signed-off layout of release 1.1: the pins, the outline, every placed cell and the clock tree stay,
# but for what the change adds and removes
[frozen]
start = "build/pnr/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The patch logic (eco_spacing_*) and the repair's buffers (hold_eco*) go into free sites and change no placed cell
# and no part of the tree, so they need no entry; cells_added counts them.
except = [
  # the new registers, clocked from leaves of the tree that already clock the loader: the kept count and the flop
  # that notes a kept message's 16th beat
  "u_loader.since_kept*",
  "u_loader.kept$_SDFF_PP0_",
  # the old compare of spacing_open, which drives nothing once the new compare takes its flop; the ECO stage's
  # log lists the cells it removes
  "_112346_", "_124823_", "_124824_", "_124825_", "_124826_", "_124827_", "_124828_", "_124829_", "_124830_",
  "_124831_", "_124832_", "_124833_", "_124834_", "_124835_", "_124836_", "_124837_", "_124838_", "_124839_",
  "_124840_", "_124841_", "_124933_", "_124934_", "_124935_", "_137191_", "_137192_", "_137193_", "_137194_",
  "_137195_", "_137475_", "_137476_", "_137477_", "_137478_",
]
reason = "the start-spacing ECO adds the kept count, its flop and their logic, and removes the compare that they replace"

# The ECO's own target beyond the specification's: hold at FF keeps 5 ps in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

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
to = ["u_reg_reset.u_sync.stage1"]
modes = ["func"]
reason = "the register-port reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_addr", "u_reg_port.port_we", "u_reg_port.port_wdata"]
reason = "held still while the request is high; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_registers.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "still since the access; reg_rdata loads it once the synchronized acknowledge rises"

# The ECO layout's abstract and timing models are committed as generated views; make eco-views rebuilds them
[[rebuilt]]
committed = "eco/views/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "eco/views/*.lib"
built = "build/eco/handoff/*.lib"
