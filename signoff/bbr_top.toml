include = "signoff/bbr_top.limits.toml"
design = "designs/bbr_top.json"

# the top's layout decks read the four partitions flat: every tool's time-out at four times its default
patience = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after floorplan and the chains are stitched in placement order, so the RTL leaves scan_in unread and scan_out tied low"

# scan and the bus protocol
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added by the flow where a chain changes clock branch, so that a shift survives the skew between branches"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB slave takes a transfer in its setup cycle (psel high, pready low), so the access phase needs no penable; the port stays because the bus has it"

# resets: each domain's reset is asserted asynchronously and released through its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "core reset into the clk domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_reset_sync.stage1", "u_apb_regs.u_reset_sync.stage2"]
reason = "bus reset into the pclk domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.stage1", "u_tap.u_reset_sync.stage2"]
reason = "TAP reset into the tck domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tap.u_status_reset.stage1", "u_tap.u_status_reset.stage2"]
reason = "core reset into the tck domain's synchronizer that clears the TAP's BIST done synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_band*.rst_n"]
reason = "each partition releases rst_n through a two-stage synchronizer of its own, which the partition's sign-off checks"

# handshakes of the APB and TAP crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_handshake.request_level", "u_apb_regs.u_handshake.acknowledge_level", "u_tap.bist_request", "u_bist_sched.acknowledge", "u_bist_sched.done", "u_reset_sync.stage2"]
reason = "request and acknowledge levels, the BIST start request and done flag, and the core reset state seen from the bus side, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.request_hold", "u_apb_regs.u_handshake.src_response"]
reason = "request and response words are held from before their level toggles until it is acknowledged. The core side takes the request word once, on the synchronized request level, into its own register, and the bus side takes the response only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_band*.bist_fail", "u_band*.bist_fail_addr", "u_bist_sched.pass", "u_mbist.g_compare[*].g_port[*].port_fail", "u_mbist.g_compare[*].g_port[*].port_fail_addr"]
to = ["u_tap.dr_shift"]
reason = "BIST results settle before the done flag and then hold until rst_n. The TAP captures them only after it has seen done through its synchronizer, which rst_n clears at once together with the results"

# scan data outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "capture", "bist", "tap"]
reason = "scan_in reaches only the scan data inputs of the chains' first elements, which with scan_en held at 0 in these modes take their functional inputs (the equivalence of the final netlists with the RTL, proved with scan_en at 0). The modes' constraints make scan_in a false path; shift times it at 25 MHz against clk"

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every register's reset directly; the tester changes the resets only between capture pulses"

[[crossing]]
scheme = "static"
from = ["paddr", "psel", "pwrite", "pwdata"]
modes = ["capture"]
reason = "in capture the tester holds the bus still from the last shift cycle through the capture pulses and strobes prdata, pready and pslverr only at the shift rate, so the capture constraints give these paths the whole shift period of 40 ns"

[[crossing]]
scheme = "static"
from = ["paddr", "psel", "pwrite", "pwdata", "pix_in*_valid", "pix_in*_data", "pix_out*_ready"]
modes = ["tap"]
reason = "while the TAP runs the memory test the bus and the pixel streams are idle and the tester holds them still"

# implementation: flow results and the timing modes
[files]
synth = "build/flow/bbr_top/results/ihp-sg13g2/bbr_top/base/1_2_yosys.v"
odb = "build/flow/bbr_top/results/ihp-sg13g2/bbr_top/eco/6_final.odb"
gds = "build/flow/bbr_top/results/ihp-sg13g2/bbr_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bbr_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bbr_top_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/bbr_top_tap.sdc"]

# the partition banks' kit model behind a wrapper that can plant one read fault for the testbench's BIST run
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the partition, hardened on its own: the abstract that the top was laid out with, the routed partition's GDS, and
# timing views written from the routed partition, one corner a session
[[macro]]
name = "bbr_band"
lef = "build/flow/bbr_band/abstract/bbr_band.lef"
gds = "build/flow/bbr_band/results/ihp-sg13g2/bbr_band/eco/6_final.gds"
lib = { slow = "build/flow/bbr_band/views/bbr_band_slow.lib", typical = "build/flow/bbr_band/views/bbr_band_typ.lib", fast = "build/flow/bbr_band/views/bbr_band_fast.lib" }

# power on the workload's full-load stretch, fed at the top's supply pins on its northmost TopMetal2 straps
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# Budgets beyond the specification's modes. In test mode the APB registers run on clk and the tester drives the
# bus like the other test pins. Interfaces idle in a mode keep their active figures so that every port is
# constrained, and the mode's own constraints make their paths false.
[[timing.port]]
name = "pix_in*"
modes = ["shift", "tap"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "pix_out*"
modes = ["shift", "tap"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "paddr*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "paddr*"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "psel"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "psel"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "penable"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "penable"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "pwrite"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "pwrite"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "pwdata*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "pwdata*"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "prdata*"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "prdata*"
modes = ["tap"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pready"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "pready"
modes = ["tap"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pslverr"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "pslverr"
modes = ["tap"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist", "tap"]
output_pct = [0.0, 40.0]
