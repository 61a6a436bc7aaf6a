# The eight-channel derivative: the base's configuration with LAG_CHANNELS = 8 and 14 macros,
# its own design JSON (the patched copy of the RTL, make l8-source), its own cases and its own
# build folder. Its supply feed points are generated from its own grid (make l8-power-sources).
name = "lopperblade-l8"
include = ["signoff/lopperblade_l8.limits.toml", "signoff/lopperblade_l8.sources.toml"]
design = "derivative/lopperblade_l8.json"
patience = 4

# The build folder; make passes its own with -D build=...
[vars]
build = "build"

[files]
synth = "$build/lopperblade_l8/1_synth.v"
odb = "$build/lopperblade_l8/9_final.odb"
gds = "$build/lopperblade_l8/9_final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCK AND RESET PORTS
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 10

# SHIFT MODE
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = "px_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "res_ready"
modes = ["shift"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.6]
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_packet.u_fifo.write_gray", "u_packet.u_fifo.release_gray"]
reason = "Gray-coded result FIFO pointers, one bit changes per step, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_packet.u_fifo.g_entry*.stored"]
reason = "result FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through reset_sync in each domain"

# REGISTER NAMES
[[retimed]]
registers = ["u_packet.u_former.drift_word[60]", "u_packet.u_former.drift_word[61]"]
reason = "bits 63:60 of the drift word only ever load 4'd3 and have no reset, so synthesis ties bits 60 and 61 to 1 and keeps no register for them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"
