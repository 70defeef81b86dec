include = "signoff/dedisp.limits.toml"
design = "build/rev2/design.json"

# Revision 2's RTL, bench and resynthesized netlist, from the patches of eco/rev2 in a copy.
[files]
synth = "build/rev2/synth/dedisp.v"
odb = "build/dedisp_meco/meco/dedisp.odb"
gds = "build/dedisp_meco/final/dedisp.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/dedisp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/dedisp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/dedisp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dedisp.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis, and the chains are stitched after placement"

[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit characterised these sram inputs to 0.04 ns of slew only, which no driver meets at the slow corner; the constraints hold them to 0.5 ns like every other pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg/request_toggle*", "u_cfg/acknowledge_toggle*", "u_rst_core/stage2_reg*", "u_rst_cfg/stage2_reg*"]
reason = "the request and acknowledge toggles of the register port, and each domain's released reset, carried into the other domain as a level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg/held_we*", "u_cfg/held_addr*", "u_cfg/held_wdata*", "u_cfg/read_data_hold*"]
reason = "held from before the toggle that announces them until the access is acknowledged, and sampled only after that toggle has passed its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchroniser on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from their pins past the synchronisers, and they are held inactive throughout scan shift"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register is at most 16 bits wide, and writes to bits 31:16 are ignored, as the interface specification gives under Registers"

# The signed-off base. Revision 2 is wired on its spare cells in met1 to met4, so its base layers,
# clock tree, pins and outline stay, and so do the wires and vias on via4 and met5, which carry the
# grid and belong to the top level.
[frozen]
start = "build/dedisp/close/dedisp.odb"
keep = ["ports", "base_layers", "clock_tree", "outline", "pins", "pin_order"]
layers = ["via4", "met5"]
reason = "a metal-only change on spare cells that the base placed, tied and left unused"
