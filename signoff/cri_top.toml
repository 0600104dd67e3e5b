# The supply's feed points are generated (scripts/bump_sources.py).
include = ["signoff/cri_top.limits.toml", "signoff/cri_top.power.toml"]
design = "signoff/designs/cri_top.json"

# queue and descriptor macros, simulated by the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[vars]
part_views = "build/cri_part/views"

[files]
synth = "build/cri_top/1_synth.v"
odb = "build/cri_top/9_final.odb"
gds = "build/cri_top/9_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cri_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cri_top.shift.sdc"]

# drivers and loads of every port, as both SDCs set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan pins in functional mode, where they are idle
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.625]

# every port in scan shift, a quarter period from its clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# partition, as the abstract of its placed block, with a view at every corner
[[macro]]
name = "cri_part"
lef = "$part_views/cri_part.lef"
gds = "build/cri_part/9_final.gds"
lib = { slow = "$part_views/cri_part_slow.lib", typical = "$part_views/cri_part_typical.lib", fast = "$part_views/cri_part_fast.lib" }

# resets, each through a two-flop synchroniser in the spine
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised by two flops before any use"

# The shift mode needs no entry of its own: sign-off searches no crossing in
# a mode that only shifts the scan chains, and an entry that matches nothing
# fails.

# configuration handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_cfg_sync.request_q"]
reason = "copy request, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_cfg_sync.acknowledge_q", "u_spine.u_cfg_sync.loaded_q"]
reason = "copy acknowledge and the core's loaded flag, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_steer.credit_error"]
reason = "sticky credit error bits, clk to pclk, each read alone"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_cfg_sync.hold_masks_q", "u_spine.u_cfg_sync.hold_limits_q", "u_spine.u_cfg_sync.hold_mask_change_q"]
reason = "holding register, loaded at the launch and still until the acknowledge; the core reads it only behind the synchronised request"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after global placement"

# Every register is a 32-bit word on the 32-bit APB, and the register block
# decodes paddr[11:2]: the byte offset inside a word is not read.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte offset within a 32-bit register word, not decoded"
