# ==============================================================================
# magdalena.toml: sign-off configuration of the Magdalena-BF chip
# ==============================================================================

include = "signoff/magdalena.limits.toml"
design  = "design.json"
patience = 4

# The flow variant and stage whose layout is judged; the GDS is the flow's
# stream with seal ring and fill added (make final-gds)
[vars]
variant = "base"
stage   = "6_final_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/magdalena/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/magdalena/$variant/$stage.odb"
gds   = "build/final/$variant/magdalena.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Corners: the kit's cell and pad Liberty
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Board loads above the pads' own Liberty limits
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_host_dout_*/pad", "u_pad_host_dout_valid/pad", "u_pad_host_din_ready/pad", "u_pad_tdo/pad"]
reason = "10 pF of board load lies above the 16 mA pad's Liberty maximum capacitance but inside its delay tables"

[[timing.macro_pin]]
name   = ["u_pad_pdm_clk_*/pad"]
reason = "each PDM clock drives eight microphones and their trace, 24 pF, inside the 30 mA pad's delay tables"

# ------------------------------------------------------------------------------
# Board drivers of the clock, PDM and reset pads in the functional modes
# ------------------------------------------------------------------------------

[[timing.port]]
name   = "clk"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "host_clk"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "tck"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pdm_dat*"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "trst_n"
modes  = ["func", "bist", "capture"]
driver = "sg13g2_buf_4"

# ------------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["capture"]
reason = "in test mode the reset synchronizers are bypassed so that the tester controls every reset from the pads"

[[crossing]]
scheme = "synchroniser"
from   = ["pdm_dat"]
to     = ["u_core.g_pdm_sync[*].u_sync.stage1"]
reason = "microphone data pads, asynchronous to clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_host_link.u_command_fifo.read_gray", "u_core.u_host_link.u_command_fifo.write_gray",
          "u_core.u_host_link.u_command_fifo.read_binary[4]", "u_core.u_host_link.u_command_fifo.write_binary[4]",
          "u_core.u_host_link.u_output_fifo.read_gray", "u_core.u_host_link.u_output_fifo.write_gray",
          "u_core.u_host_link.u_output_fifo.read_binary[4]", "u_core.u_host_link.u_output_fifo.write_binary[4]"]
reason = "Gray-coded FIFO pointers between host_clk and clk; synthesis merges the top binary bit with the top Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.bist_request"]
reason = "BIST request level from the TAP into clk, synchronizer preset to 1 by the clk reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_control.bist_done"]
to     = ["u_core.u_tap.u_done_sync.stage1"]
reason = "BIST done level from clk into tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_control.bist_served"]
to     = ["u_core.u_tap.u_served_sync.stage1"]
reason = "BIST served level from clk into tck, which ends the result hold-off of a raised request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_clock_control.bist_cycles", "u_core.u_*.bist_fail"]
to     = ["u_core.u_tap.data_shift"]
reason = "BIST result, without reset and changed only by a run, captured by the TAP only while the synchronized done is high and no raised request is held off by the synchronized served level"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host_link.u_command_fifo.storage", "u_core.u_host_link.u_output_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_host_reset.stage1", "u_core.u_host_reset.stage2"]
reason = "chip reset: asynchronous assertion, release through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_host_link.core_out_of_reset"]
reason = "the host side holds ready and valid low until the clk domain has left reset, through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous to tck by definition; the TAP leaves Test-Logic-Reset only on TMS low at a tck edge"

# ------------------------------------------------------------------------------
# Scan added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0, "u_scan_out_*/S" = 0 }
ports  = ["pdm_dat[0]", "pdm_dat[1]", "pdm_dat[2]", "pdm_dat[3]", "pdm_dat[4]", "pdm_dat[5]", "pdm_dat[6]", "pdm_dat[7]"]
stage  = "layout"
reason = "the flow swaps every flop but the TAP's for a scan flop after floorplan and stitches eight chains from pdm_dat[7:0] to the scan-out selects of host_dout[7:0] after placement; scan_en selects the scan inputs, and test_mode forces the clock gates on and selects the chain ends, both 0 in functional use"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Coverage exclusions: code that no input reaches
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "command_decoder"
text   = ["default: state <= STATE_OPCODE"]
reason = "the state register takes only the thirteen codes 0 to 12, so the default arm of the full case is never entered"

[[coverage.exclude]]
module = "config_registers"
text   = ["else if (overrun_pulse)"]
reason = "a frame and its pair pass follow a fixed schedule of 59,428 clk cycles with one lane (the workload's hop_cycles), inside the 76,800 of a hop, and nothing stalls them, so no hop boundary finds the previous frame unfinished"

[[coverage.exclude]]
module = "float_accumulate"
text   = ["~saturate ?", "normal_re[27] ?", "normal_im[27] ?", "normal_re[25] ?"]
reason = "a band sum exponent is at most 37 (CSM) or 39 (auto), and 1,024 frames raise an entry by at most 11, so the exponent stays below 63 and 255 and the saturation arms are never taken"

[[coverage.exclude]]
module = "pair_engine"
text   = ["combination = (index < 4'd4)"]
reason = "with two lanes the combination index of an off-diagonal column word is at most 3, and the zero arm serves only a three-lane build"

[[coverage.exclude]]
module = "spectral_crossbar"
text   = ["if (mem_read_req && (host_bad || host_busy))", "mem_read_status <= host_bad ? 2'd2 : 2'd1"]
reason = "the command decoder answers a bad id or a busy memory itself and raises mem_read_req only for ids 0 to 4 while imaging, map and BIST are idle, and none of them can start in the cycle before the request arrives"

# ------------------------------------------------------------------------------
# Faults special to this design
# ------------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench:run/test=bist_idle"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules are left out as at a release, which leaves them out on
# a die of over 10,000 cells; with them run 8's decks took 409 minutes
[decks]
extra_rules = false
