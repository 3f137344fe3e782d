include = "signoff/loches.limits.toml"
design = "design.json"
# A flat chip of about 60,000 cells with eight memories: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# PORTS
# apb_presetn is released synchronously by the host, so it keeps the APB input budget.
[[timing.port]]
name = "apb_presetn"
input_ns = [0.0, 16.0]
modes = ["func"]

# In shift mode the tester drives and strobes every pin against core_clk at 25 MHz, scan_en
# included, through shift and capture cycles. It changes its inputs between 10 and 16 ns after
# the edge and strobes the outputs at 20 ns ("Loches-GTR interface", section "Scan test").
[[timing.port]]
name = "*"
input_ns = [10.0, 16.0]
output_ns = [0.0, 20.0]
modes = ["shift"]

# The 1PPS bound, under 12 ns from the core_clk pad to the pps_out pad, as the SDC states it: a
# two-cycle output path with 5.02 ns of output delay (2 x 8.51 - 12), hold at the launch edge.
[[timing.port]]
name = "pps_out"
output_ns = [0.0, 5.02]
modes = ["func"]

# Board drivers and loads of the interface document
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# OUTPUT PADS
# The output pads' Liberty limits (0.7 to 2.6 pF) lie below the 10 pF board load of the interface
# document, while their delay tables reach 30 pF. Their bond-pad pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_apb_prdata_*/pad", "u_pad_apb_pready/pad", "u_pad_apb_pslverr/pad", "u_pad_irq/pad",
        "u_pad_pps_out/pad"]
reason = "board load of 10 pF on the output pads, inside the range of their delay tables"

# CORNERS
# The kit's own corners, each with the pad library of the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"      # sample rings

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"      # channel state

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"       # loop filters

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"      # dump FIFO

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"      # range table and measurement store

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after synthesis; with test_mode low every read-data pin carries its functional value"

# CROSSINGS

# The resets' crossings exist in func alone. In shift the tester holds both reset pins released
# and every register is on core_clk, so that mode has no crossing to list.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, released through the core and front-end reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.word_count_gray", "u_core.u_capture.word_count[9]"]
reason = "ring word count in Gray code, two flops into core_clk (synthesis merges its top bit with the equal top bit of the binary count)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.block_flag_toggle"]
reason = "block flag toggle, two flops into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_apb.request_address", "u_core.u_apb.request_write", "u_core.u_apb.request_write_data"]
reason = "request address, direction and write data, held while the request is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb.request"]
reason = "four-phase request, two flops into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.acknowledge_read_data"]
reason = "read data, registered in the core before the acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.acknowledge"]
reason = "four-phase acknowledge, two flops into apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb.pop_toggle"]
reason = "FIFO pop toggle, two flops into core_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset_core.sync_stage2"]
to = ["u_core.u_reset_apb_core.sync_stage1", "u_core.u_reset_apb_core.sync_stage2"]
modes = ["func"]
reason = "core reset state, released into apb_pclk through its own reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_core.sync_stage2"]
reason = "core reset state flag, two flops into apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.events", "u_core.u_registers.fifo_not_empty"]
reason = "interrupt source levels, two flops into apb_pclk"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins. test_mode is set before the clocks start and held in each mode, and scan_en is held low in func and driven by the tester against core_clk in shift"

# COVERAGE
# The unused-code arms of the handshake, solver and steering state registers stay counted as
# uncovered: their text, "default: begin", also matches arms that the benches reach.
[[coverage.exclude]]
module = "correlator_lane"
text = ["default: store_select"]
reason = "the block sequencer issues store words 0 to 5 only"

[[coverage.exclude]]
module = "bist_controller"
text = ["read_pending[READ_LATENCY-1] && mismatch"]
reason = "a compare mismatch needs a faulty macro, and the kit's macro models keep every word written"

[[coverage.exclude]]
module = "dump_fifo"
text = ["pop && fetch_pending"]
reason = "a pop while a fetch waits for the refill would need two completed last-byte reads within the two-cycle refill, and the APB side runs one transfer at a time, each through the handshake"
