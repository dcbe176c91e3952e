# Engine top, the metal-only trial on release 1.4's routed top: metal revision 3, built by make VARIANT=1g25sp
# metal-aerial_engine into build/1g25sp_metal on release 1.4's tile

include = ["signoff/aerial_engine_1g25sp_metal.limits.toml", "signoff/aerial_engine_1g25sp.sources.toml"]
design = "designs/aerial_engine_1g25sp_metal.json"
patience = 4

[files]
synth = "build/1g25sp_metal/aerial_engine/1_synth.v"
def = "build/1g25sp_metal/aerial_engine/final.def"
gds = "build/1g25sp_metal/aerial_engine/final.gds"

# Release 1.4's routed top: the change is wired in metal and via layers alone
[frozen]
start = "build/1g25sp/aerial_engine/final.def"
keep = ["base_layers"]
reason = "a change after tape-out may touch only the metal and via masks, so every cell and the fill stay as release 1.4 placed them"

[[mode]]
name = "func"
sdc = ["constraints/1g25/aerial_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g25/aerial_engine/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lane_tile"
lef = "build/1g25sp/lane_tile/lane_tile.lef"
gds = "build/1g25sp/lane_tile/final.gds"
report = "build/signoff/lane_tile_1g25sp/report.json"
lib = { slow = "build/1g25sp/lane_tile/lane_tile_ss.lib", typical = "build/1g25sp/lane_tile/lane_tile_tt.lib", fast = "build/1g25sp/lane_tile/lane_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Stream handshakes against the neighbours' own budgets
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.445]

# Scan pins in mission mode, held like the streams
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
optional = true

# Scan shift budgets, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Levels that cross between clk and pclk, each through a two-stage synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.clear_request", "u_apb_registers.enable", "u_error_flags.clear_ack", "u_error_flags.flags", "u_jobs_done.gray", "u_rows_done.gray", "u_stream_input.job_active", "u_stream_input.kernel_valid", "core_reset_n"]
reason = "ENABLE, the status and flag levels, the clear toggle and its acknowledge, Gray-coded counts and the core-ready status, as the specification's crossing table gives them"

# Reset pins into their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "asynchronous core reset pin, synchronised before it acts"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
reason = "asynchronous APB reset pin, synchronised before it acts"

# Clear mask held while its request crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.clear_mask"]
to = ["u_error_flags.flags"]
reason = "the mask is held from the write until the acknowledge returns, and the core applies it only on the synchronised clear toggle"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers decide the access in its setup phase, so PENABLE is not needed, and no register has write bits above bit 6"
