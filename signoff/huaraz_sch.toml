# Huaraz-SCH, one flat level
include = "signoff/huaraz_sch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/huaraz_sch.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray_m", "u_egress.write_gray", "u_egress.read_gray"]
reason = "Gray-coded write and read pointers of the ingress and egress FIFOs, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["mrst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through a two-flop synchronizer into its own domain"

[[crossing]]
scheme = "other"
from = ["mrst_n", "hrst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan cells on the chain and the tester holds both reset ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.m_rst", "u_clocking.h_rst"]
reason = "each domain's reset register, passed to the other domain as a synchronized level"

[power]
