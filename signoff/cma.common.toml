# Coincidence matrix accumulator: the sign-off settings that every level shares (macros, inserted
# scan, listed macro pins, crossings and allowed items). Every level's configuration includes this
# file, so that they can't drift apart; the modes stand in cma.modes.toml (80 MHz) and
# cma_fast.modes.toml (the 100 MHz grade).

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

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface document selects registers by reg_addr[15:2] and ignores reg_addr[1:0]; no register has a field above bit 13, so writes ignore reg_wdata[31:14]"
