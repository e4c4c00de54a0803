include = "signoff/oeq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/oeq/1_synth.v"
odb = "build/oeq/6_final.odb"
gds = "build/oeq/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oeq_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chains where they pass from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave treats NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# CROSSINGS IN TEST MODES
# In test mode every reset synchronizer passes its raw reset, so that the tester
# controls the resets directly.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "smp_rst_n", "hresetn"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only outside the capture windows"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["test_domain", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
reason = "the tester sets test_domain and holds the AHB inputs before scan_en falls, and changes none of them during a capture window"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_core_control.*", "u_sequencer.*", "u_register_file.*", "u_ahb_slave.*", "u_capture_front.*",
        "u_fifo_obs.*", "u_fifo_ref.*", "u_band_extractor.*", "u_capture_writer.*", "u_gram_engine.*", "u_solver.*"]
reason = "test_domain opens the window of one controller at a time and the hclk flops capture on scan_clk between windows, so no crossing is launched and captured in one window"

# CROSSINGS IN FUNCTIONAL MODE
[[crossing]]
scheme = "other"
modes = ["func"]
to = ["scan_out"]
from = ["u_*"]
reason = "in functional mode scan_out carries the last flop of each chain and nothing outside samples it"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.arm_req", "u_sequencer.eng_req", "u_sequencer.eng_stop", "u_sequencer.solve_req", "u_register_file.window_req",
        "u_capture_front.u_arm_receiver.arm_ack", "u_core_control.eng_ack", "u_core_control.solve_ack", "u_core_control.window_ack",
        "u_fifo_obs.write_gray", "u_fifo_obs.read_gray", "u_fifo_ref.write_gray", "u_fifo_ref.read_gray"]
reason = "four-phase request and acknowledge of each step, the stream's stop request, and the FIFOs' Gray pointers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "core_clk reset, and its copies for the hclk and smp_clk halves of the crossings"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n"]
reason = "smp_clk reset, and its copies for the core_clk and hclk halves of the crossings"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_hreset.first_stage", "u_hreset.second_stage", "u_hreset_in_core.first_stage", "u_hreset_in_core.second_stage"]
reason = "hclk reset, and its copy for the core_clk half of the crossings"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_slave.held", "u_ahb_slave.hreadyout"]
reason = "AHB-Lite releases hresetn on an hclk edge, and the SDC gives hresetn the AHB inputs' input delay, so setup and hold of these two flops are timed against hclk in every mode"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.eng_step", "u_sequencer.eng_band", "u_sequencer.eng_config",
        "u_sequencer.shadow_frequency0", "u_sequencer.shadow_frequency1", "u_sequencer.shadow_delay0", "u_sequencer.shadow_delay1",
        "u_sequencer.solve_band", "u_sequencer.solve_config", "u_sequencer.arm_coarse_delay",
        "u_register_file.window_address", "u_register_file.window_band"]
reason = "step code and configuration, held while the request is high and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_capture_front.arm_start_index", "u_capture_front.arm_overflow", "u_core_control.eng_ack_cut", "u_core_control.solve_fail", "u_core_control.window_data"]
reason = "results held while the acknowledge is high and read on the synchronized acknowledge"
