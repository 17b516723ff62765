# Coincidence matrix accumulator: sign-off configuration
include = "signoff/cma.limits.toml"
design = "design.json"

[files]
synth = "build/cma/synth/cma.synth.v"
def = "build/cma/final/cma.def"
gds = "build/cma/final/cma.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/cma_func.sdc"]

# Scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/cma_shift.sdc"]

# Kit macros, simulated by the project's behavioural models, with the flow's LEF copies that give
# their input pins a gate area for the antenna rules
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/cma/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/cma/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan chains and their ports are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 8 chains are stitched after the first global placement"

# The SRAMs' Liberty limits the slew at their address and mask pins to 0.04 ns, which no kit cell
# can drive; those pins are held to the SDC's 0.5 ns design limit instead
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the macro's typical-only Liberty sets 0.04 ns on these pins, below the output slew of every kit cell; the SDC limit of 0.5 ns holds them"

# Crossings between clk and reg_clk, and the asynchronous resets
# Each reset is asserted at once and released through its own synchronizer. In shift mode
# test_mode bypasses both, so the entries hold for the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2"]
modes = ["func"]
reason = "the core reset is released through the 2-flop reset synchronizer u_reset_core on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_reg.stage1", "u_reset_reg.stage2"]
modes = ["func"]
reason = "the register-side reset is released through the 2-flop reset synchronizer u_reset_reg on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_port.request_level", "u_registers.u_file.acknowledge_level"]
reason = "four-phase handshake: the request level enters clk and the acknowledge level enters reg_clk through 2-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_reg.stage2"]
to = ["u_registers.u_file.u_register_reset_sync.stage1"]
reason = "the synchronized register-side reset clears the clk side of the handshake through a 2-flop level synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_port.held_addr", "u_registers.u_port.held_we", "u_registers.u_port.held_wdata"]
reason = "address, write enable and write data load only while the handshake is idle, and the clk side reads them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_file.read_data"]
to = ["u_registers.u_port.reg_rdata"]
reason = "the read word is held on the clk side until the acknowledge, and reg_rdata loads it after the synchronized acknowledge"

# Feed points of the block grid: the ends of the met5 straps at the west and east die edges,
# where the chip grid joins the block (the block pins of VDD and VSS)
[power]
sources.VDD = [
    ["met5", 2.50, 1781.60],
    ["met5", 2.50, 1754.40],
    ["met5", 2.50, 1727.20],
    ["met5", 2.50, 1700.00],
    ["met5", 2.50, 1672.80],
    ["met5", 2.50, 1645.60],
    ["met5", 2.50, 1618.40],
    ["met5", 2.50, 1591.20],
    ["met5", 2.50, 1564.00],
    ["met5", 2.50, 1536.80],
    ["met5", 2.50, 1509.60],
    ["met5", 2.50, 1482.40],
    ["met5", 2.50, 1455.20],
    ["met5", 2.50, 1428.00],
    ["met5", 2.50, 1400.80],
    ["met5", 2.50, 1373.60],
    ["met5", 2.50, 1346.40],
    ["met5", 2.50, 1319.20],
    ["met5", 2.50, 1292.00],
    ["met5", 2.50, 1264.80],
    ["met5", 2.50, 1237.60],
    ["met5", 2.50, 1210.40],
    ["met5", 2.50, 1183.20],
    ["met5", 2.50, 1156.00],
    ["met5", 2.50, 1128.80],
    ["met5", 2.50, 1101.60],
    ["met5", 2.50, 1074.40],
    ["met5", 2.50, 1047.20],
    ["met5", 2.50, 1020.00],
    ["met5", 2.50, 992.80],
    ["met5", 2.50, 965.60],
    ["met5", 2.50, 938.40],
    ["met5", 2.50, 911.20],
    ["met5", 2.50, 884.00],
    ["met5", 2.50, 856.80],
    ["met5", 2.50, 829.60],
    ["met5", 2.50, 802.40],
    ["met5", 2.50, 775.20],
    ["met5", 2.50, 748.00],
    ["met5", 2.50, 720.80],
    ["met5", 2.50, 693.60],
    ["met5", 2.50, 666.40],
    ["met5", 2.50, 639.20],
    ["met5", 2.50, 612.00],
    ["met5", 2.50, 584.80],
    ["met5", 2.50, 557.60],
    ["met5", 2.50, 530.40],
    ["met5", 2.50, 503.20],
    ["met5", 2.50, 476.00],
    ["met5", 2.50, 448.80],
    ["met5", 2.50, 421.60],
    ["met5", 2.50, 394.40],
    ["met5", 2.50, 367.20],
    ["met5", 2.50, 340.00],
    ["met5", 2.50, 312.80],
    ["met5", 2.50, 285.60],
    ["met5", 2.50, 258.40],
    ["met5", 2.50, 231.20],
    ["met5", 2.50, 204.00],
    ["met5", 2.50, 176.80],
    ["met5", 2.50, 149.60],
    ["met5", 2.50, 122.40],
    ["met5", 2.50, 95.20],
    ["met5", 3653.18, 1781.60],
    ["met5", 3653.18, 1754.40],
    ["met5", 3653.18, 1727.20],
    ["met5", 3653.18, 1700.00],
    ["met5", 3653.18, 1672.80],
    ["met5", 3653.18, 1645.60],
    ["met5", 3653.18, 1618.40],
    ["met5", 3653.18, 1591.20],
    ["met5", 3653.18, 1564.00],
    ["met5", 3653.18, 1536.80],
    ["met5", 3653.18, 1509.60],
    ["met5", 3653.18, 1482.40],
    ["met5", 3653.18, 1455.20],
    ["met5", 3653.18, 1428.00],
    ["met5", 3653.18, 1400.80],
    ["met5", 3653.18, 1373.60],
    ["met5", 3653.18, 1346.40],
    ["met5", 3653.18, 1319.20],
    ["met5", 3653.18, 1292.00],
    ["met5", 3653.18, 1264.80],
    ["met5", 3653.18, 1237.60],
    ["met5", 3653.18, 1210.40],
    ["met5", 3653.18, 1183.20],
    ["met5", 3653.18, 1156.00],
    ["met5", 3653.18, 1128.80],
    ["met5", 3653.18, 1101.60],
    ["met5", 3653.18, 1074.40],
    ["met5", 3653.18, 1047.20],
    ["met5", 3653.18, 1020.00],
    ["met5", 3653.18, 992.80],
    ["met5", 3653.18, 965.60],
    ["met5", 3653.18, 938.40],
    ["met5", 3653.18, 911.20],
    ["met5", 3653.18, 884.00],
    ["met5", 3653.18, 856.80],
    ["met5", 3653.18, 829.60],
    ["met5", 3653.18, 802.40],
    ["met5", 3653.18, 775.20],
    ["met5", 3653.18, 748.00],
    ["met5", 3653.18, 720.80],
    ["met5", 3653.18, 693.60],
    ["met5", 3653.18, 666.40],
    ["met5", 3653.18, 639.20],
    ["met5", 3653.18, 612.00],
    ["met5", 3653.18, 584.80],
    ["met5", 3653.18, 557.60],
    ["met5", 3653.18, 530.40],
    ["met5", 3653.18, 503.20],
    ["met5", 3653.18, 476.00],
    ["met5", 3653.18, 448.80],
    ["met5", 3653.18, 421.60],
    ["met5", 3653.18, 394.40],
    ["met5", 3653.18, 367.20],
    ["met5", 3653.18, 340.00],
    ["met5", 3653.18, 312.80],
    ["met5", 3653.18, 285.60],
    ["met5", 3653.18, 258.40],
    ["met5", 3653.18, 231.20],
    ["met5", 3653.18, 204.00],
    ["met5", 3653.18, 176.80],
    ["met5", 3653.18, 149.60],
    ["met5", 3653.18, 122.40],
    ["met5", 3653.18, 95.20],
]
sources.VSS = [
    ["met5", 2.50, 1768.00],
    ["met5", 2.50, 1740.80],
    ["met5", 2.50, 1713.60],
    ["met5", 2.50, 1686.40],
    ["met5", 2.50, 1659.20],
    ["met5", 2.50, 1632.00],
    ["met5", 2.50, 1604.80],
    ["met5", 2.50, 1577.60],
    ["met5", 2.50, 1550.40],
    ["met5", 2.50, 1523.20],
    ["met5", 2.50, 1496.00],
    ["met5", 2.50, 1468.80],
    ["met5", 2.50, 1441.60],
    ["met5", 2.50, 1414.40],
    ["met5", 2.50, 1387.20],
    ["met5", 2.50, 1360.00],
    ["met5", 2.50, 1332.80],
    ["met5", 2.50, 1305.60],
    ["met5", 2.50, 1278.40],
    ["met5", 2.50, 1251.20],
    ["met5", 2.50, 1224.00],
    ["met5", 2.50, 1196.80],
    ["met5", 2.50, 1169.60],
    ["met5", 2.50, 1142.40],
    ["met5", 2.50, 1115.20],
    ["met5", 2.50, 1088.00],
    ["met5", 2.50, 1060.80],
    ["met5", 2.50, 1033.60],
    ["met5", 2.50, 1006.40],
    ["met5", 2.50, 979.20],
    ["met5", 2.50, 952.00],
    ["met5", 2.50, 924.80],
    ["met5", 2.50, 897.60],
    ["met5", 2.50, 870.40],
    ["met5", 2.50, 843.20],
    ["met5", 2.50, 816.00],
    ["met5", 2.50, 788.80],
    ["met5", 2.50, 761.60],
    ["met5", 2.50, 734.40],
    ["met5", 2.50, 707.20],
    ["met5", 2.50, 680.00],
    ["met5", 2.50, 652.80],
    ["met5", 2.50, 625.60],
    ["met5", 2.50, 598.40],
    ["met5", 2.50, 571.20],
    ["met5", 2.50, 544.00],
    ["met5", 2.50, 516.80],
    ["met5", 2.50, 489.60],
    ["met5", 2.50, 462.40],
    ["met5", 2.50, 435.20],
    ["met5", 2.50, 408.00],
    ["met5", 2.50, 380.80],
    ["met5", 2.50, 353.60],
    ["met5", 2.50, 326.40],
    ["met5", 2.50, 299.20],
    ["met5", 2.50, 272.00],
    ["met5", 2.50, 244.80],
    ["met5", 2.50, 217.60],
    ["met5", 2.50, 190.40],
    ["met5", 2.50, 163.20],
    ["met5", 2.50, 136.00],
    ["met5", 2.50, 108.80],
    ["met5", 2.50, 81.60],
    ["met5", 3653.18, 1768.00],
    ["met5", 3653.18, 1740.80],
    ["met5", 3653.18, 1713.60],
    ["met5", 3653.18, 1686.40],
    ["met5", 3653.18, 1659.20],
    ["met5", 3653.18, 1632.00],
    ["met5", 3653.18, 1604.80],
    ["met5", 3653.18, 1577.60],
    ["met5", 3653.18, 1550.40],
    ["met5", 3653.18, 1523.20],
    ["met5", 3653.18, 1496.00],
    ["met5", 3653.18, 1468.80],
    ["met5", 3653.18, 1441.60],
    ["met5", 3653.18, 1414.40],
    ["met5", 3653.18, 1387.20],
    ["met5", 3653.18, 1360.00],
    ["met5", 3653.18, 1332.80],
    ["met5", 3653.18, 1305.60],
    ["met5", 3653.18, 1278.40],
    ["met5", 3653.18, 1251.20],
    ["met5", 3653.18, 1224.00],
    ["met5", 3653.18, 1196.80],
    ["met5", 3653.18, 1169.60],
    ["met5", 3653.18, 1142.40],
    ["met5", 3653.18, 1115.20],
    ["met5", 3653.18, 1088.00],
    ["met5", 3653.18, 1060.80],
    ["met5", 3653.18, 1033.60],
    ["met5", 3653.18, 1006.40],
    ["met5", 3653.18, 979.20],
    ["met5", 3653.18, 952.00],
    ["met5", 3653.18, 924.80],
    ["met5", 3653.18, 897.60],
    ["met5", 3653.18, 870.40],
    ["met5", 3653.18, 843.20],
    ["met5", 3653.18, 816.00],
    ["met5", 3653.18, 788.80],
    ["met5", 3653.18, 761.60],
    ["met5", 3653.18, 734.40],
    ["met5", 3653.18, 707.20],
    ["met5", 3653.18, 680.00],
    ["met5", 3653.18, 652.80],
    ["met5", 3653.18, 625.60],
    ["met5", 3653.18, 598.40],
    ["met5", 3653.18, 571.20],
    ["met5", 3653.18, 544.00],
    ["met5", 3653.18, 516.80],
    ["met5", 3653.18, 489.60],
    ["met5", 3653.18, 462.40],
    ["met5", 3653.18, 435.20],
    ["met5", 3653.18, 408.00],
    ["met5", 3653.18, 380.80],
    ["met5", 3653.18, 353.60],
    ["met5", 3653.18, 326.40],
    ["met5", 3653.18, 299.20],
    ["met5", 3653.18, 272.00],
    ["met5", 3653.18, 244.80],
    ["met5", 3653.18, 217.60],
    ["met5", 3653.18, 190.40],
    ["met5", 3653.18, 163.20],
    ["met5", 3653.18, 136.00],
    ["met5", 3653.18, 108.80],
    ["met5", 3653.18, 81.60],
]

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface document selects registers by reg_addr[15:2] and ignores reg_addr[1:0]; no register has a field above bit 13, so writes ignore reg_wdata[31:14]"
