include = ["signoff/oen.limits.toml", "signoff/oen.sources.toml"]
design = "eco/bist_groups/design.json"

[files]
synth = "build/eco/bist_groups/synth/oen.v"
def = "build/eco/bist_groups/flow/final.def"
gds = "build/eco/bist_groups/flow/final.gds"

# The ECO on release 1.0's routed design keeps its ports, pins, outline, clock tree and placed cells. The start is
# the DEF, since the command's reader takes no database of the router's newer schema. Fillers are not counted, so
# the 62 that the new gates replace need no entry.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the kit's fakeregfile model has ports that differ from its LEF, so both macros take the project's models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the RTL leaves scan_in unread and scan_out at zero"

# the lockup latches hold a chain's bit for half a cycle where it passes between clk and cfg_clk flops
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches between scan segments of different clocks; their outputs reach only scan inputs"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "the asynchronous core and register port resets each enter two-flop synchronizers and act synchronously behind them"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset clears the controller asynchronously as IEEE 1149.1 defines it, and TMS is held high while it is released, so the controller stays in Test-Logic-Reset whichever edge comes first"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_regs.core_answer", "u_regs.u_port_reset_sync.q"]
reason = "the register port's request and answer levels, and its synchronized reset, each enter a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address*", "u_regs.request_value*", "u_regs.staging*"]
reason = "address, data and staged template words are held stable while the request is open, and the core captures them only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data*", "u_regs.answer_error"]
reason = "the answer's read data and error are held until the request falls, and the register port captures them only when the synchronized answer arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "the BIST start level from the TAP enters a two-flop synchronizer in the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.owner"]
reason = "the BIST done and busy levels enter two-flop synchronizers in the TAP clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "the fail bits are held stable while done is high, and the TAP captures them only behind the synchronized done"

[power]
workload = "test=power"
mode = "func"
# the window of back-to-back messages, after the templates and strings are loaded
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# the bumps' feed points are written by the power grid step, from the die size
[[rebuilt]]
committed = "signoff/oen.sources.toml"
built = "build/flow/power_sources.toml"

# the scan chain summary in the test document, and the listing of every chain with the test protocol,
# are written by the step that orders the chains after the clock tree
[[rebuilt]]
committed = "doc/scan_chains.rst"
built = "build/flow/scan_chains.rst"

[[rebuilt]]
committed = "doc/scan_chains.txt"
built = "build/flow/scan_chains.txt"
