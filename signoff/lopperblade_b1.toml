include = ["signoff/lopperblade.limits.toml", "signoff/lopperblade.sources.toml"]
name = "lopperblade-b1"
design = "eco/lopperblade_b1.json"
patience = 4

# The build folder; make passes its own with -D build=...
[vars]
build = "build"

# The netlist is synthesized from the patched copy (make b1-synth). The database and
# GDS come from the spare-cell edit of the base's final database.
[files]
synth = "$build/lopperblade_b1/1_synth.v"
odb = "$build/lopperblade_b1/9_final.odb"
gds = "$build/lopperblade_b1/9_final.gds"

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

# B1's netlist is the base's final netlist with the spare edit, so its registers are those
# of the base's synthesis. These RTL registers have no register of their name there (the
# base's synthesis merged or recoded them). The base's rtl check pairs them with the base's
# RTL; against the patched RTL the check found no partner for them (run 18, 57 registers,
# drift_word[60] and [61] above among them), so what they feed rests on the check's random
# runs. The equivalence check with the synthesis of the patched RTL proves every point.
[[retimed]]
registers = ["u_history.frames_addr", "buf_addr[0]", "buf_addr[1]", "buf_addr[2]", "u_resampler.request_slot", "cfg_word", "g_lag[3].u_lag.ro_addr_in", "u_packet.read_address", "u_packet.u_fifo.release_pointer[5]", "u_packet.u_fifo.read_pointer[5]", "u_packet.u_fifo.write_pointer[5]", "u_registration.u_product_upper.factor_negated_sum_q[17]", "u_registration.u_product_lower.factor_negated_sum_q[17]", "frame_done", "u_packet.u_former.drift_word[5]", "u_packet.u_former.drift_word[6]", "u_packet.u_former.drift_word[13]", "u_packet.u_former.drift_word[14]"]
reason = "B1's netlist keeps the base's synthesis, which merged or recoded these registers; the rtl check pairs them against the base's RTL but found no partner against the patched RTL in run 18, and equiv with the synthesis of the patched RTL proves every point"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# METAL-ONLY EDIT
# Only spare cells are connected: no cell is added, moved or resized, and the cells and
# M1 stay as in the base's final database.
[frozen]
start = "$build/lopperblade/9_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
