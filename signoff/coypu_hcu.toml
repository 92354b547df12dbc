# Coypu-HCU sign-off configuration

include = "signoff/coypu_hcu.limits.toml"
design = "design.json"

# Tool time-outs, scaled for eight SRAMs and 31,000 cells on a 2.2 mm2 die
patience = 3

# Flow results, moved by -D flow=FOLDER for a trial layout
[vars]
flow = "build/flow"

[files]
synth = "build/synth/coypu_hcu.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit views, as the flow read them
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Memories
# The bench's model of the two-port macro returns random data when port A reads the word that port B writes on the same edge.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/rm_2p_512x32_bench.v"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Longest crossing bound: every set_max_delay -ignore_clock_latency on rst_n and the bridge
# is 8.0 ns (design plan, Clocks and resets); a wider bound fails sign-off
[timing]
max_delay_ns = 8.0

# Port drivers and loads
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Fabric reset, released synchronously to hclk
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]

# Functional port budgets, kept in shift
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift"]
output_ns = [0.0, 9.0]

# Scan ports, 40% of the shift period
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Chain ports in functional operation, 40% of their clock's period: the last
# register of each chain also drives its scan_out pin (Coypu-HCU plan,
# Timing budgets)
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 3.478]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 3.478]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 8.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*", "u_bridge.acknowledge*", "u_bridge.core_ready*", "u_regs.irq_level*"]
reason = "bridge request and acknowledge, core ready flag and interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_*", "u_bridge.response_*"]
reason = "held address, data and direction are copied at the synchronized request's rise, and response data and error are used only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses u_core_reset, so the tester drives the core reset directly and holds it inactive while the chains shift"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, so htrans[0] is never read"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after global placement"
