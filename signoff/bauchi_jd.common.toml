[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bauchi_jd/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM PINS
[[timing.macro_pin]]
name = ["g_mem*.u_sram.u_macro/addr0*", "g_mem*.u_sram.u_macro/addr1*", "g_mem*.u_sram.u_macro/wmask0*"]
reason = "the SRAM view asks for 0.04 ns slew, which no cell of the kit drives. The registers stand at the pins, and the SDC holds the block to 0.75 ns"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.fabric_req", "u_cdc_bridge.core_ack", "u_cdc_bridge.core_ready", "u_csr.irq"]
reason = "request and acknowledge of the 4-phase handshake, and the core-ready and interrupt levels, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.hold_*", "u_cdc_bridge.answer_*"]
reason = "request and response fields are held by their sender from before the request until the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode takes the core reset past reset_sync while shifting, and the tester holds it inactive"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops come in after the floorplan and the chains are stitched after global placement"

# DROP
# The chip grid feeds each met5 strap at its west and east ends.
[power]
sources.vccd1 = [
    ["met5", 1.60, 1221.28],
    ["met5", 5046.90, 1221.28],
    ["met5", 1.60, 1166.88],
    ["met5", 5046.90, 1166.88],
    ["met5", 1.60, 1112.48],
    ["met5", 5046.90, 1112.48],
    ["met5", 1.60, 1058.08],
    ["met5", 5046.90, 1058.08],
    ["met5", 1.60, 1003.68],
    ["met5", 5046.90, 1003.68],
    ["met5", 1.60, 949.28],
    ["met5", 5046.90, 949.28],
    ["met5", 1.60, 894.88],
    ["met5", 5046.90, 894.88],
    ["met5", 1.60, 840.48],
    ["met5", 5046.90, 840.48],
    ["met5", 1.60, 786.08],
    ["met5", 5046.90, 786.08],
    ["met5", 1.60, 731.68],
    ["met5", 5046.90, 731.68],
    ["met5", 1.60, 677.28],
    ["met5", 5046.90, 677.28],
    ["met5", 1.60, 622.88],
    ["met5", 5046.90, 622.88],
    ["met5", 1.60, 568.48],
    ["met5", 5046.90, 568.48],
    ["met5", 1.60, 514.08],
    ["met5", 5046.90, 514.08],
    ["met5", 1.60, 459.68],
    ["met5", 5046.90, 459.68],
    ["met5", 1.60, 405.28],
    ["met5", 5046.90, 405.28],
    ["met5", 1.60, 350.88],
    ["met5", 5046.90, 350.88],
    ["met5", 1.60, 296.48],
    ["met5", 5046.90, 296.48],
    ["met5", 1.60, 242.08],
    ["met5", 5046.90, 242.08],
    ["met5", 1.60, 187.68],
    ["met5", 5046.90, 187.68],
    ["met5", 1.60, 133.28],
    ["met5", 5046.90, 133.28],
    ["met5", 1.60, 78.88],
    ["met5", 5046.90, 78.88],
    ["met5", 1.60, 24.48],
    ["met5", 5046.90, 24.48]
]
sources.vssd1 = [
    ["met5", 1.60, 1248.48],
    ["met5", 5046.90, 1248.48],
    ["met5", 1.60, 1194.08],
    ["met5", 5046.90, 1194.08],
    ["met5", 1.60, 1139.68],
    ["met5", 5046.90, 1139.68],
    ["met5", 1.60, 1085.28],
    ["met5", 5046.90, 1085.28],
    ["met5", 1.60, 1030.88],
    ["met5", 5046.90, 1030.88],
    ["met5", 1.60, 976.48],
    ["met5", 5046.90, 976.48],
    ["met5", 1.60, 922.08],
    ["met5", 5046.90, 922.08],
    ["met5", 1.60, 867.68],
    ["met5", 5046.90, 867.68],
    ["met5", 1.60, 813.28],
    ["met5", 5046.90, 813.28],
    ["met5", 1.60, 758.88],
    ["met5", 5046.90, 758.88],
    ["met5", 1.60, 704.48],
    ["met5", 5046.90, 704.48],
    ["met5", 1.60, 650.08],
    ["met5", 5046.90, 650.08],
    ["met5", 1.60, 595.68],
    ["met5", 5046.90, 595.68],
    ["met5", 1.60, 541.28],
    ["met5", 5046.90, 541.28],
    ["met5", 1.60, 486.88],
    ["met5", 5046.90, 486.88],
    ["met5", 1.60, 432.48],
    ["met5", 5046.90, 432.48],
    ["met5", 1.60, 378.08],
    ["met5", 5046.90, 378.08],
    ["met5", 1.60, 323.68],
    ["met5", 5046.90, 323.68],
    ["met5", 1.60, 269.28],
    ["met5", 5046.90, 269.28],
    ["met5", 1.60, 214.88],
    ["met5", 5046.90, 214.88],
    ["met5", 1.60, 160.48],
    ["met5", 5046.90, 160.48],
    ["met5", 1.60, 106.08],
    ["met5", 5046.90, 106.08],
    ["met5", 1.60, 51.68],
    ["met5", 5046.90, 51.68]
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only bit 1 of HTRANS decides whether a transfer is taken"

# OUTLINE
# Frozen with the RTL: 5048.50 x 1262.08 um, from 46% starting utilization.
# The area stands in the locked limits.
[[goal]]
figure = "die_width_um"
max = 5048.5

[[goal]]
figure = "die_height_um"
max = 1262.08
