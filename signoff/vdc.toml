include = "signoff/vdc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/vdc.v"
def = "build/flow/final/vdc.def"
gds = "build/flow/final/vdc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdc_shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fch_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each raw reset, and the reset state of each domain sent to the other two, passes through its own vdc_rst_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fch_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "the tester holds the resets inactive during shift, and the reset synchronizers are left out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_fail_n"]
reason = "outside pin with no clock, synchronized into core_clk and mgmt_clk before its glitch filter"

[[crossing]]
scheme = "synchroniser"
from = ["u_xbar.*"]
to = ["g_lane*sync_stage*"]
reason = "each lane's write slot pointer, in Gray code from a core_clk flop"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*"]
to = ["u_xbar.*sync_stage*", "u_dist.*sync_stage*"]
reason = "each lane's read slot pointer in Gray code, and its ready and flush-done levels, all from fch_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*"]
to = ["*sync_stage*"]
reason = "configuration, start and status acknowledge toggles from the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_dist.*", "g_lane*"]
to = ["u_regs.*sync_stage*"]
reason = "status toggles and configuration acknowledge toggles into the register file"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*"]
reason = "configuration held stable from before its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_dist.*", "g_lane*"]
to = ["u_regs.*"]
reason = "status snapshots held stable from before their toggle until the acknowledge returns"
