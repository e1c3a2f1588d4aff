include = "signoff/ntb_top.limits.toml"
design = "designs/ntb_top.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ntb_top/synth.v"
def = "build/ntb_top/final.def"
gds = "build/ntb_top/final.gds"

# RVT and LVT views only, so a layout with any other flavour of cell cannot be read.
[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ntb_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ntb_top.scan_shift.sdc"]

# MACROS
[[macro]]
name = "ntb_port"
lef = "build/ntb_port/ntb_port.lef"
gds = "build/ntb_port/final.gds"
lib = { slow = "build/ntb_port/ntb_port.slow.lib", typical = "build/ntb_port/ntb_port.typical.lib", fast = "build/ntb_port/ntb_port.fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot*", "s_axi_arprot*"]
reason = "every register is a 32-bit word, so bits 1:0 of an AXI address are ignored, and the protection type is ignored (interface specification, AXI4-Lite slave)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0 (interface specification, AXI4-Lite slave)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the top's chains after placement; the RTL ties them low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin; two plain flip-flops on clk synchronize both edges"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "asynchronous AXI reset pin; two plain flip-flops on aclk synchronize both edges"

# POWER
[power]
corner = "SS"                # the requirements' corner for every target (SS, 0.63 V, 100 C)
workload = "test=workload"   # the bench's sustained run on all four ports (verification notes)
# Bumps of the integration notes (Power), 50 um apart for each rail with 16 um pads, as the ends and
# middle of each M9 strap under a pad. Generated: the lines below are build/ntb_top/ir-sources.toml,
# which scripts/ir_early.tcl writes from the top's power-stage grid (make ir-early).
sources.VDD = [
  ["M9", 11.680, 4.500], ["M9", 11.680, 12.500], ["M9", 11.680, 20.500],
  ["M9", 5.280, 4.500], ["M9", 5.280, 12.500], ["M9", 5.280, 20.500],
  ["M9", 62.880, 4.500], ["M9", 62.880, 12.500], ["M9", 62.880, 20.500],
  ["M9", 56.480, 4.500], ["M9", 56.480, 12.500], ["M9", 56.480, 20.500],
  ["M9", 50.080, 4.500], ["M9", 50.080, 12.500], ["M9", 50.080, 20.500],
  ["M9", 107.680, 4.500], ["M9", 107.680, 12.500], ["M9", 107.680, 20.500],
  ["M9", 101.280, 4.500], ["M9", 101.280, 12.500], ["M9", 101.280, 20.500],
  ["M9", 158.880, 4.500], ["M9", 158.880, 12.500], ["M9", 158.880, 20.500],
  ["M9", 152.480, 4.500], ["M9", 152.480, 12.500], ["M9", 152.480, 20.500],
  ["M9", 210.080, 4.500], ["M9", 210.080, 12.500], ["M9", 210.080, 20.500],
  ["M9", 203.680, 4.500], ["M9", 203.680, 12.500], ["M9", 203.680, 20.500],
  ["M9", 197.280, 4.500], ["M9", 197.280, 12.500], ["M9", 197.280, 20.500],
  ["M9", 261.280, 4.500], ["M9", 261.280, 12.500], ["M9", 261.280, 20.500],
  ["M9", 254.880, 4.500], ["M9", 254.880, 12.500], ["M9", 254.880, 20.500],
  ["M9", 248.480, 4.500], ["M9", 248.480, 12.500], ["M9", 248.480, 20.500],
  ["M9", 312.480, 4.500], ["M9", 312.480, 12.500], ["M9", 312.480, 20.500],
  ["M9", 306.080, 4.500], ["M9", 306.080, 12.500], ["M9", 306.080, 20.500],
  ["M9", 299.680, 4.500], ["M9", 299.680, 12.500], ["M9", 299.680, 20.500],
  ["M9", 357.280, 4.500], ["M9", 357.280, 12.500], ["M9", 357.280, 20.500],
  ["M9", 350.880, 4.500], ["M9", 350.880, 12.500], ["M9", 350.880, 20.500],
  ["M9", 408.480, 4.500], ["M9", 408.480, 12.500], ["M9", 408.480, 20.500],
  ["M9", 402.080, 4.500], ["M9", 402.080, 12.500], ["M9", 402.080, 20.500],
  ["M9", 459.680, 4.500], ["M9", 459.680, 12.500], ["M9", 459.680, 20.500],
  ["M9", 453.280, 4.500], ["M9", 453.280, 12.500], ["M9", 453.280, 20.500],
  ["M9", 510.880, 4.500], ["M9", 510.880, 12.500], ["M9", 510.880, 20.500],
  ["M9", 504.480, 4.500], ["M9", 504.480, 12.500], ["M9", 504.480, 20.500],
  ["M9", 498.080, 4.500], ["M9", 498.080, 12.500], ["M9", 498.080, 20.500],
  ["M9", 562.080, 4.500], ["M9", 562.080, 12.500], ["M9", 562.080, 20.500],
  ["M9", 555.680, 4.500], ["M9", 555.680, 12.500], ["M9", 555.680, 20.500],
  ["M9", 549.280, 4.500], ["M9", 549.280, 12.500], ["M9", 549.280, 20.500],
  ["M9", 613.280, 4.500], ["M9", 613.280, 12.500], ["M9", 613.280, 20.500],
  ["M9", 606.880, 4.500], ["M9", 606.880, 12.500], ["M9", 606.880, 20.500],
  ["M9", 600.480, 4.500], ["M9", 600.480, 12.500], ["M9", 600.480, 20.500],
  ["M9", 658.080, 4.500], ["M9", 658.080, 12.500], ["M9", 658.080, 20.500],
  ["M9", 651.680, 4.500], ["M9", 651.680, 12.500], ["M9", 651.680, 20.500],
  ["M9", 709.280, 4.500], ["M9", 709.280, 12.500], ["M9", 709.280, 20.500],
  ["M9", 702.880, 4.500], ["M9", 702.880, 12.500], ["M9", 702.880, 20.500],
  ["M9", 760.480, 4.500], ["M9", 760.480, 12.500], ["M9", 760.480, 20.500],
  ["M9", 754.080, 4.500], ["M9", 754.080, 12.500], ["M9", 754.080, 20.500],
  ["M9", 747.680, 4.500], ["M9", 747.680, 12.500], ["M9", 747.680, 20.500],
  ["M9", 811.680, 4.500], ["M9", 811.680, 12.500], ["M9", 811.680, 20.500],
  ["M9", 805.280, 4.500], ["M9", 805.280, 12.500], ["M9", 805.280, 20.500],
  ["M9", 798.880, 4.500], ["M9", 798.880, 12.500], ["M9", 798.880, 20.500],
  ["M9", 862.880, 4.500], ["M9", 862.880, 12.500], ["M9", 862.880, 20.500],
  ["M9", 856.480, 4.500], ["M9", 856.480, 12.500], ["M9", 856.480, 20.500],
  ["M9", 850.080, 4.500], ["M9", 850.080, 12.500], ["M9", 850.080, 20.500],
  ["M9", 11.680, 54.500], ["M9", 11.680, 62.500], ["M9", 11.680, 70.500],
  ["M9", 5.280, 54.500], ["M9", 5.280, 62.500], ["M9", 5.280, 70.500],
  ["M9", 62.880, 54.500], ["M9", 62.880, 62.500], ["M9", 62.880, 70.500],
  ["M9", 56.480, 54.500], ["M9", 56.480, 62.500], ["M9", 56.480, 70.500],
  ["M9", 50.080, 54.500], ["M9", 50.080, 62.500], ["M9", 50.080, 70.500],
  ["M9", 107.680, 54.500], ["M9", 107.680, 62.500], ["M9", 107.680, 70.500],
  ["M9", 101.280, 54.500], ["M9", 101.280, 62.500], ["M9", 101.280, 70.500],
  ["M9", 158.880, 54.500], ["M9", 158.880, 62.500], ["M9", 158.880, 70.500],
  ["M9", 152.480, 54.500], ["M9", 152.480, 62.500], ["M9", 152.480, 70.500],
  ["M9", 210.080, 54.500], ["M9", 210.080, 62.500], ["M9", 210.080, 70.500],
  ["M9", 203.680, 54.500], ["M9", 203.680, 62.500], ["M9", 203.680, 70.500],
  ["M9", 197.280, 54.500], ["M9", 197.280, 62.500], ["M9", 197.280, 70.500],
  ["M9", 261.280, 54.500], ["M9", 261.280, 62.500], ["M9", 261.280, 70.500],
  ["M9", 254.880, 54.500], ["M9", 254.880, 62.500], ["M9", 254.880, 70.500],
  ["M9", 248.480, 54.500], ["M9", 248.480, 62.500], ["M9", 248.480, 70.500],
  ["M9", 312.480, 54.500], ["M9", 312.480, 62.500], ["M9", 312.480, 70.500],
  ["M9", 306.080, 54.500], ["M9", 306.080, 62.500], ["M9", 306.080, 70.500],
  ["M9", 299.680, 54.500], ["M9", 299.680, 62.500], ["M9", 299.680, 70.500],
  ["M9", 357.280, 54.500], ["M9", 357.280, 62.500], ["M9", 357.280, 70.500],
  ["M9", 350.880, 54.500], ["M9", 350.880, 62.500], ["M9", 350.880, 70.500],
  ["M9", 408.480, 54.500], ["M9", 408.480, 62.500], ["M9", 408.480, 70.500],
  ["M9", 402.080, 54.500], ["M9", 402.080, 62.500], ["M9", 402.080, 70.500],
  ["M9", 459.680, 54.500], ["M9", 459.680, 62.500], ["M9", 459.680, 70.500],
  ["M9", 453.280, 54.500], ["M9", 453.280, 62.500], ["M9", 453.280, 70.500],
  ["M9", 510.880, 54.500], ["M9", 510.880, 62.500], ["M9", 510.880, 70.500],
  ["M9", 504.480, 54.500], ["M9", 504.480, 62.500], ["M9", 504.480, 70.500],
  ["M9", 498.080, 54.500], ["M9", 498.080, 62.500], ["M9", 498.080, 70.500],
  ["M9", 562.080, 54.500], ["M9", 562.080, 62.500], ["M9", 562.080, 70.500],
  ["M9", 555.680, 54.500], ["M9", 555.680, 62.500], ["M9", 555.680, 70.500],
  ["M9", 549.280, 54.500], ["M9", 549.280, 62.500], ["M9", 549.280, 70.500],
  ["M9", 613.280, 54.500], ["M9", 613.280, 62.500], ["M9", 613.280, 70.500],
  ["M9", 606.880, 54.500], ["M9", 606.880, 62.500], ["M9", 606.880, 70.500],
  ["M9", 600.480, 54.500], ["M9", 600.480, 62.500], ["M9", 600.480, 70.500],
  ["M9", 658.080, 54.500], ["M9", 658.080, 62.500], ["M9", 658.080, 70.500],
  ["M9", 651.680, 54.500], ["M9", 651.680, 62.500], ["M9", 651.680, 70.500],
  ["M9", 709.280, 54.500], ["M9", 709.280, 62.500], ["M9", 709.280, 70.500],
  ["M9", 702.880, 54.500], ["M9", 702.880, 62.500], ["M9", 702.880, 70.500],
  ["M9", 760.480, 54.500], ["M9", 760.480, 62.500], ["M9", 760.480, 70.500],
  ["M9", 754.080, 54.500], ["M9", 754.080, 62.500], ["M9", 754.080, 70.500],
  ["M9", 747.680, 54.500], ["M9", 747.680, 62.500], ["M9", 747.680, 70.500],
  ["M9", 811.680, 54.500], ["M9", 811.680, 62.500], ["M9", 811.680, 70.500],
  ["M9", 805.280, 54.500], ["M9", 805.280, 62.500], ["M9", 805.280, 70.500],
  ["M9", 798.880, 54.500], ["M9", 798.880, 62.500], ["M9", 798.880, 70.500],
  ["M9", 862.880, 54.500], ["M9", 862.880, 62.500], ["M9", 862.880, 70.500],
  ["M9", 856.480, 54.500], ["M9", 856.480, 62.500], ["M9", 856.480, 70.500],
  ["M9", 850.080, 54.500], ["M9", 850.080, 62.500], ["M9", 850.080, 70.500],
  ["M9", 11.680, 104.500], ["M9", 11.680, 112.500], ["M9", 11.680, 120.500],
  ["M9", 5.280, 104.500], ["M9", 5.280, 112.500], ["M9", 5.280, 120.500],
  ["M9", 62.880, 104.500], ["M9", 62.880, 112.500], ["M9", 62.880, 120.500],
  ["M9", 56.480, 104.500], ["M9", 56.480, 112.500], ["M9", 56.480, 120.500],
  ["M9", 50.080, 104.500], ["M9", 50.080, 112.500], ["M9", 50.080, 120.500],
  ["M9", 107.680, 104.500], ["M9", 107.680, 112.500], ["M9", 107.680, 120.500],
  ["M9", 101.280, 104.500], ["M9", 101.280, 112.500], ["M9", 101.280, 120.500],
  ["M9", 158.880, 104.500], ["M9", 158.880, 112.500], ["M9", 158.880, 120.500],
  ["M9", 152.480, 104.500], ["M9", 152.480, 112.500], ["M9", 152.480, 120.500],
  ["M9", 210.080, 104.500], ["M9", 210.080, 112.500], ["M9", 210.080, 120.500],
  ["M9", 203.680, 104.500], ["M9", 203.680, 112.500], ["M9", 203.680, 120.500],
  ["M9", 197.280, 104.500], ["M9", 197.280, 112.500], ["M9", 197.280, 120.500],
  ["M9", 261.280, 104.500], ["M9", 261.280, 112.500], ["M9", 261.280, 120.500],
  ["M9", 254.880, 104.500], ["M9", 254.880, 112.500], ["M9", 254.880, 120.500],
  ["M9", 248.480, 104.500], ["M9", 248.480, 112.500], ["M9", 248.480, 120.500],
  ["M9", 312.480, 104.500], ["M9", 312.480, 112.500], ["M9", 312.480, 120.500],
  ["M9", 306.080, 104.500], ["M9", 306.080, 112.500], ["M9", 306.080, 120.500],
  ["M9", 299.680, 104.500], ["M9", 299.680, 112.500], ["M9", 299.680, 120.500],
  ["M9", 357.280, 104.500], ["M9", 357.280, 112.500], ["M9", 357.280, 120.500],
  ["M9", 350.880, 104.500], ["M9", 350.880, 112.500], ["M9", 350.880, 120.500],
  ["M9", 408.480, 104.500], ["M9", 408.480, 112.500], ["M9", 408.480, 120.500],
  ["M9", 402.080, 104.500], ["M9", 402.080, 112.500], ["M9", 402.080, 120.500],
  ["M9", 459.680, 104.500], ["M9", 459.680, 112.500], ["M9", 459.680, 120.500],
  ["M9", 453.280, 104.500], ["M9", 453.280, 112.500], ["M9", 453.280, 120.500],
  ["M9", 510.880, 104.500], ["M9", 510.880, 112.500], ["M9", 510.880, 120.500],
  ["M9", 504.480, 104.500], ["M9", 504.480, 112.500], ["M9", 504.480, 120.500],
  ["M9", 498.080, 104.500], ["M9", 498.080, 112.500], ["M9", 498.080, 120.500],
  ["M9", 562.080, 104.500], ["M9", 562.080, 112.500], ["M9", 562.080, 120.500],
  ["M9", 555.680, 104.500], ["M9", 555.680, 112.500], ["M9", 555.680, 120.500],
  ["M9", 549.280, 104.500], ["M9", 549.280, 112.500], ["M9", 549.280, 120.500],
  ["M9", 613.280, 104.500], ["M9", 613.280, 112.500], ["M9", 613.280, 120.500],
  ["M9", 606.880, 104.500], ["M9", 606.880, 112.500], ["M9", 606.880, 120.500],
  ["M9", 600.480, 104.500], ["M9", 600.480, 112.500], ["M9", 600.480, 120.500],
  ["M9", 658.080, 104.500], ["M9", 658.080, 112.500], ["M9", 658.080, 120.500],
  ["M9", 651.680, 104.500], ["M9", 651.680, 112.500], ["M9", 651.680, 120.500],
  ["M9", 709.280, 104.500], ["M9", 709.280, 112.500], ["M9", 709.280, 120.500],
  ["M9", 702.880, 104.500], ["M9", 702.880, 112.500], ["M9", 702.880, 120.500],
  ["M9", 760.480, 104.500], ["M9", 760.480, 112.500], ["M9", 760.480, 120.500],
  ["M9", 754.080, 104.500], ["M9", 754.080, 112.500], ["M9", 754.080, 120.500],
  ["M9", 747.680, 104.500], ["M9", 747.680, 112.500], ["M9", 747.680, 120.500],
  ["M9", 811.680, 104.500], ["M9", 811.680, 112.500], ["M9", 811.680, 120.500],
  ["M9", 805.280, 104.500], ["M9", 805.280, 112.500], ["M9", 805.280, 120.500],
  ["M9", 798.880, 104.500], ["M9", 798.880, 112.500], ["M9", 798.880, 120.500],
  ["M9", 862.880, 104.500], ["M9", 862.880, 112.500], ["M9", 862.880, 120.500],
  ["M9", 856.480, 104.500], ["M9", 856.480, 112.500], ["M9", 856.480, 120.500],
  ["M9", 850.080, 104.500], ["M9", 850.080, 112.500], ["M9", 850.080, 120.500],
  ["M9", 11.680, 154.500], ["M9", 11.680, 162.500], ["M9", 11.680, 170.500],
  ["M9", 5.280, 154.500], ["M9", 5.280, 162.500], ["M9", 5.280, 170.500],
  ["M9", 62.880, 154.500], ["M9", 62.880, 162.500], ["M9", 62.880, 170.500],
  ["M9", 56.480, 154.500], ["M9", 56.480, 162.500], ["M9", 56.480, 170.500],
  ["M9", 50.080, 154.500], ["M9", 50.080, 162.500], ["M9", 50.080, 170.500],
  ["M9", 107.680, 154.500], ["M9", 107.680, 162.500], ["M9", 107.680, 170.500],
  ["M9", 101.280, 154.500], ["M9", 101.280, 162.500], ["M9", 101.280, 170.500],
  ["M9", 158.880, 154.500], ["M9", 158.880, 162.500], ["M9", 158.880, 170.500],
  ["M9", 152.480, 154.500], ["M9", 152.480, 162.500], ["M9", 152.480, 170.500],
  ["M9", 210.080, 154.500], ["M9", 210.080, 162.500], ["M9", 210.080, 170.500],
  ["M9", 203.680, 154.500], ["M9", 203.680, 162.500], ["M9", 203.680, 170.500],
  ["M9", 197.280, 154.500], ["M9", 197.280, 162.500], ["M9", 197.280, 170.500],
  ["M9", 261.280, 154.500], ["M9", 261.280, 162.500], ["M9", 261.280, 170.500],
  ["M9", 254.880, 154.500], ["M9", 254.880, 162.500], ["M9", 254.880, 170.500],
  ["M9", 248.480, 154.500], ["M9", 248.480, 162.500], ["M9", 248.480, 170.500],
  ["M9", 312.480, 154.500], ["M9", 312.480, 162.500], ["M9", 312.480, 170.500],
  ["M9", 306.080, 154.500], ["M9", 306.080, 162.500], ["M9", 306.080, 170.500],
  ["M9", 299.680, 154.500], ["M9", 299.680, 162.500], ["M9", 299.680, 170.500],
  ["M9", 357.280, 154.500], ["M9", 357.280, 162.500], ["M9", 357.280, 170.500],
  ["M9", 350.880, 154.500], ["M9", 350.880, 162.500], ["M9", 350.880, 170.500],
  ["M9", 408.480, 154.500], ["M9", 408.480, 162.500], ["M9", 408.480, 170.500],
  ["M9", 402.080, 154.500], ["M9", 402.080, 162.500], ["M9", 402.080, 170.500],
  ["M9", 459.680, 154.500], ["M9", 459.680, 162.500], ["M9", 459.680, 170.500],
  ["M9", 453.280, 154.500], ["M9", 453.280, 162.500], ["M9", 453.280, 170.500],
  ["M9", 510.880, 154.500], ["M9", 510.880, 162.500], ["M9", 510.880, 170.500],
  ["M9", 504.480, 154.500], ["M9", 504.480, 162.500], ["M9", 504.480, 170.500],
  ["M9", 498.080, 154.500], ["M9", 498.080, 162.500], ["M9", 498.080, 170.500],
  ["M9", 562.080, 154.500], ["M9", 562.080, 162.500], ["M9", 562.080, 170.500],
  ["M9", 555.680, 154.500], ["M9", 555.680, 162.500], ["M9", 555.680, 170.500],
  ["M9", 549.280, 154.500], ["M9", 549.280, 162.500], ["M9", 549.280, 170.500],
  ["M9", 613.280, 154.500], ["M9", 613.280, 162.500], ["M9", 613.280, 170.500],
  ["M9", 606.880, 154.500], ["M9", 606.880, 162.500], ["M9", 606.880, 170.500],
  ["M9", 600.480, 154.500], ["M9", 600.480, 162.500], ["M9", 600.480, 170.500],
  ["M9", 658.080, 154.500], ["M9", 658.080, 162.500], ["M9", 658.080, 170.500],
  ["M9", 651.680, 154.500], ["M9", 651.680, 162.500], ["M9", 651.680, 170.500],
  ["M9", 709.280, 154.500], ["M9", 709.280, 162.500], ["M9", 709.280, 170.500],
  ["M9", 702.880, 154.500], ["M9", 702.880, 162.500], ["M9", 702.880, 170.500],
  ["M9", 760.480, 154.500], ["M9", 760.480, 162.500], ["M9", 760.480, 170.500],
  ["M9", 754.080, 154.500], ["M9", 754.080, 162.500], ["M9", 754.080, 170.500],
  ["M9", 747.680, 154.500], ["M9", 747.680, 162.500], ["M9", 747.680, 170.500],
  ["M9", 811.680, 154.500], ["M9", 811.680, 162.500], ["M9", 811.680, 170.500],
  ["M9", 805.280, 154.500], ["M9", 805.280, 162.500], ["M9", 805.280, 170.500],
  ["M9", 798.880, 154.500], ["M9", 798.880, 162.500], ["M9", 798.880, 170.500],
  ["M9", 862.880, 154.500], ["M9", 862.880, 162.500], ["M9", 862.880, 170.500],
  ["M9", 856.480, 154.500], ["M9", 856.480, 162.500], ["M9", 856.480, 170.500],
  ["M9", 850.080, 154.500], ["M9", 850.080, 162.500], ["M9", 850.080, 170.500]]
sources.VSS = [
  ["M9", 8.480, 29.500], ["M9", 8.480, 37.500], ["M9", 8.480, 45.500],
  ["M9", 2.080, 29.500], ["M9", 2.080, 37.500], ["M9", 2.080, 45.500],
  ["M9", 59.680, 29.500], ["M9", 59.680, 37.500], ["M9", 59.680, 45.500],
  ["M9", 53.280, 29.500], ["M9", 53.280, 37.500], ["M9", 53.280, 45.500],
  ["M9", 46.880, 29.500], ["M9", 46.880, 37.500], ["M9", 46.880, 45.500],
  ["M9", 104.480, 29.500], ["M9", 104.480, 37.500], ["M9", 104.480, 45.500],
  ["M9", 98.080, 29.500], ["M9", 98.080, 37.500], ["M9", 98.080, 45.500],
  ["M9", 155.680, 29.500], ["M9", 155.680, 37.500], ["M9", 155.680, 45.500],
  ["M9", 149.280, 29.500], ["M9", 149.280, 37.500], ["M9", 149.280, 45.500],
  ["M9", 206.880, 29.500], ["M9", 206.880, 37.500], ["M9", 206.880, 45.500],
  ["M9", 200.480, 29.500], ["M9", 200.480, 37.500], ["M9", 200.480, 45.500],
  ["M9", 194.080, 29.500], ["M9", 194.080, 37.500], ["M9", 194.080, 45.500],
  ["M9", 258.080, 29.500], ["M9", 258.080, 37.500], ["M9", 258.080, 45.500],
  ["M9", 251.680, 29.500], ["M9", 251.680, 37.500], ["M9", 251.680, 45.500],
  ["M9", 245.280, 29.500], ["M9", 245.280, 37.500], ["M9", 245.280, 45.500],
  ["M9", 309.280, 29.500], ["M9", 309.280, 37.500], ["M9", 309.280, 45.500],
  ["M9", 302.880, 29.500], ["M9", 302.880, 37.500], ["M9", 302.880, 45.500],
  ["M9", 296.480, 29.500], ["M9", 296.480, 37.500], ["M9", 296.480, 45.500],
  ["M9", 354.080, 29.500], ["M9", 354.080, 37.500], ["M9", 354.080, 45.500],
  ["M9", 347.680, 29.500], ["M9", 347.680, 37.500], ["M9", 347.680, 45.500],
  ["M9", 405.280, 29.500], ["M9", 405.280, 37.500], ["M9", 405.280, 45.500],
  ["M9", 398.880, 29.500], ["M9", 398.880, 37.500], ["M9", 398.880, 45.500],
  ["M9", 456.480, 29.500], ["M9", 456.480, 37.500], ["M9", 456.480, 45.500],
  ["M9", 450.080, 29.500], ["M9", 450.080, 37.500], ["M9", 450.080, 45.500],
  ["M9", 507.680, 29.500], ["M9", 507.680, 37.500], ["M9", 507.680, 45.500],
  ["M9", 501.280, 29.500], ["M9", 501.280, 37.500], ["M9", 501.280, 45.500],
  ["M9", 494.880, 29.500], ["M9", 494.880, 37.500], ["M9", 494.880, 45.500],
  ["M9", 558.880, 29.500], ["M9", 558.880, 37.500], ["M9", 558.880, 45.500],
  ["M9", 552.480, 29.500], ["M9", 552.480, 37.500], ["M9", 552.480, 45.500],
  ["M9", 546.080, 29.500], ["M9", 546.080, 37.500], ["M9", 546.080, 45.500],
  ["M9", 610.080, 29.500], ["M9", 610.080, 37.500], ["M9", 610.080, 45.500],
  ["M9", 603.680, 29.500], ["M9", 603.680, 37.500], ["M9", 603.680, 45.500],
  ["M9", 597.280, 29.500], ["M9", 597.280, 37.500], ["M9", 597.280, 45.500],
  ["M9", 654.880, 29.500], ["M9", 654.880, 37.500], ["M9", 654.880, 45.500],
  ["M9", 648.480, 29.500], ["M9", 648.480, 37.500], ["M9", 648.480, 45.500],
  ["M9", 706.080, 29.500], ["M9", 706.080, 37.500], ["M9", 706.080, 45.500],
  ["M9", 699.680, 29.500], ["M9", 699.680, 37.500], ["M9", 699.680, 45.500],
  ["M9", 757.280, 29.500], ["M9", 757.280, 37.500], ["M9", 757.280, 45.500],
  ["M9", 750.880, 29.500], ["M9", 750.880, 37.500], ["M9", 750.880, 45.500],
  ["M9", 744.480, 29.500], ["M9", 744.480, 37.500], ["M9", 744.480, 45.500],
  ["M9", 808.480, 29.500], ["M9", 808.480, 37.500], ["M9", 808.480, 45.500],
  ["M9", 802.080, 29.500], ["M9", 802.080, 37.500], ["M9", 802.080, 45.500],
  ["M9", 795.680, 29.500], ["M9", 795.680, 37.500], ["M9", 795.680, 45.500],
  ["M9", 859.680, 29.500], ["M9", 859.680, 37.500], ["M9", 859.680, 45.500],
  ["M9", 853.280, 29.500], ["M9", 853.280, 37.500], ["M9", 853.280, 45.500],
  ["M9", 846.880, 29.500], ["M9", 846.880, 37.500], ["M9", 846.880, 45.500],
  ["M9", 8.480, 79.500], ["M9", 8.480, 87.500], ["M9", 8.480, 95.500],
  ["M9", 2.080, 79.500], ["M9", 2.080, 87.500], ["M9", 2.080, 95.500],
  ["M9", 59.680, 79.500], ["M9", 59.680, 87.500], ["M9", 59.680, 95.500],
  ["M9", 53.280, 79.500], ["M9", 53.280, 87.500], ["M9", 53.280, 95.500],
  ["M9", 46.880, 79.500], ["M9", 46.880, 87.500], ["M9", 46.880, 95.500],
  ["M9", 104.480, 79.500], ["M9", 104.480, 87.500], ["M9", 104.480, 95.500],
  ["M9", 98.080, 79.500], ["M9", 98.080, 87.500], ["M9", 98.080, 95.500],
  ["M9", 155.680, 79.500], ["M9", 155.680, 87.500], ["M9", 155.680, 95.500],
  ["M9", 149.280, 79.500], ["M9", 149.280, 87.500], ["M9", 149.280, 95.500],
  ["M9", 206.880, 79.500], ["M9", 206.880, 87.500], ["M9", 206.880, 95.500],
  ["M9", 200.480, 79.500], ["M9", 200.480, 87.500], ["M9", 200.480, 95.500],
  ["M9", 194.080, 79.500], ["M9", 194.080, 87.500], ["M9", 194.080, 95.500],
  ["M9", 258.080, 79.500], ["M9", 258.080, 87.500], ["M9", 258.080, 95.500],
  ["M9", 251.680, 79.500], ["M9", 251.680, 87.500], ["M9", 251.680, 95.500],
  ["M9", 245.280, 79.500], ["M9", 245.280, 87.500], ["M9", 245.280, 95.500],
  ["M9", 309.280, 79.500], ["M9", 309.280, 87.500], ["M9", 309.280, 95.500],
  ["M9", 302.880, 79.500], ["M9", 302.880, 87.500], ["M9", 302.880, 95.500],
  ["M9", 296.480, 79.500], ["M9", 296.480, 87.500], ["M9", 296.480, 95.500],
  ["M9", 354.080, 79.500], ["M9", 354.080, 87.500], ["M9", 354.080, 95.500],
  ["M9", 347.680, 79.500], ["M9", 347.680, 87.500], ["M9", 347.680, 95.500],
  ["M9", 405.280, 79.500], ["M9", 405.280, 87.500], ["M9", 405.280, 95.500],
  ["M9", 398.880, 79.500], ["M9", 398.880, 87.500], ["M9", 398.880, 95.500],
  ["M9", 456.480, 79.500], ["M9", 456.480, 87.500], ["M9", 456.480, 95.500],
  ["M9", 450.080, 79.500], ["M9", 450.080, 87.500], ["M9", 450.080, 95.500],
  ["M9", 507.680, 79.500], ["M9", 507.680, 87.500], ["M9", 507.680, 95.500],
  ["M9", 501.280, 79.500], ["M9", 501.280, 87.500], ["M9", 501.280, 95.500],
  ["M9", 494.880, 79.500], ["M9", 494.880, 87.500], ["M9", 494.880, 95.500],
  ["M9", 558.880, 79.500], ["M9", 558.880, 87.500], ["M9", 558.880, 95.500],
  ["M9", 552.480, 79.500], ["M9", 552.480, 87.500], ["M9", 552.480, 95.500],
  ["M9", 546.080, 79.500], ["M9", 546.080, 87.500], ["M9", 546.080, 95.500],
  ["M9", 610.080, 79.500], ["M9", 610.080, 87.500], ["M9", 610.080, 95.500],
  ["M9", 603.680, 79.500], ["M9", 603.680, 87.500], ["M9", 603.680, 95.500],
  ["M9", 597.280, 79.500], ["M9", 597.280, 87.500], ["M9", 597.280, 95.500],
  ["M9", 654.880, 79.500], ["M9", 654.880, 87.500], ["M9", 654.880, 95.500],
  ["M9", 648.480, 79.500], ["M9", 648.480, 87.500], ["M9", 648.480, 95.500],
  ["M9", 706.080, 79.500], ["M9", 706.080, 87.500], ["M9", 706.080, 95.500],
  ["M9", 699.680, 79.500], ["M9", 699.680, 87.500], ["M9", 699.680, 95.500],
  ["M9", 757.280, 79.500], ["M9", 757.280, 87.500], ["M9", 757.280, 95.500],
  ["M9", 750.880, 79.500], ["M9", 750.880, 87.500], ["M9", 750.880, 95.500],
  ["M9", 744.480, 79.500], ["M9", 744.480, 87.500], ["M9", 744.480, 95.500],
  ["M9", 808.480, 79.500], ["M9", 808.480, 87.500], ["M9", 808.480, 95.500],
  ["M9", 802.080, 79.500], ["M9", 802.080, 87.500], ["M9", 802.080, 95.500],
  ["M9", 795.680, 79.500], ["M9", 795.680, 87.500], ["M9", 795.680, 95.500],
  ["M9", 859.680, 79.500], ["M9", 859.680, 87.500], ["M9", 859.680, 95.500],
  ["M9", 853.280, 79.500], ["M9", 853.280, 87.500], ["M9", 853.280, 95.500],
  ["M9", 846.880, 79.500], ["M9", 846.880, 87.500], ["M9", 846.880, 95.500],
  ["M9", 8.480, 129.500], ["M9", 8.480, 137.500], ["M9", 8.480, 145.500],
  ["M9", 2.080, 129.500], ["M9", 2.080, 137.500], ["M9", 2.080, 145.500],
  ["M9", 59.680, 129.500], ["M9", 59.680, 137.500], ["M9", 59.680, 145.500],
  ["M9", 53.280, 129.500], ["M9", 53.280, 137.500], ["M9", 53.280, 145.500],
  ["M9", 46.880, 129.500], ["M9", 46.880, 137.500], ["M9", 46.880, 145.500],
  ["M9", 104.480, 129.500], ["M9", 104.480, 137.500], ["M9", 104.480, 145.500],
  ["M9", 98.080, 129.500], ["M9", 98.080, 137.500], ["M9", 98.080, 145.500],
  ["M9", 155.680, 129.500], ["M9", 155.680, 137.500], ["M9", 155.680, 145.500],
  ["M9", 149.280, 129.500], ["M9", 149.280, 137.500], ["M9", 149.280, 145.500],
  ["M9", 206.880, 129.500], ["M9", 206.880, 137.500], ["M9", 206.880, 145.500],
  ["M9", 200.480, 129.500], ["M9", 200.480, 137.500], ["M9", 200.480, 145.500],
  ["M9", 194.080, 129.500], ["M9", 194.080, 137.500], ["M9", 194.080, 145.500],
  ["M9", 258.080, 129.500], ["M9", 258.080, 137.500], ["M9", 258.080, 145.500],
  ["M9", 251.680, 129.500], ["M9", 251.680, 137.500], ["M9", 251.680, 145.500],
  ["M9", 245.280, 129.500], ["M9", 245.280, 137.500], ["M9", 245.280, 145.500],
  ["M9", 309.280, 129.500], ["M9", 309.280, 137.500], ["M9", 309.280, 145.500],
  ["M9", 302.880, 129.500], ["M9", 302.880, 137.500], ["M9", 302.880, 145.500],
  ["M9", 296.480, 129.500], ["M9", 296.480, 137.500], ["M9", 296.480, 145.500],
  ["M9", 354.080, 129.500], ["M9", 354.080, 137.500], ["M9", 354.080, 145.500],
  ["M9", 347.680, 129.500], ["M9", 347.680, 137.500], ["M9", 347.680, 145.500],
  ["M9", 405.280, 129.500], ["M9", 405.280, 137.500], ["M9", 405.280, 145.500],
  ["M9", 398.880, 129.500], ["M9", 398.880, 137.500], ["M9", 398.880, 145.500],
  ["M9", 456.480, 129.500], ["M9", 456.480, 137.500], ["M9", 456.480, 145.500],
  ["M9", 450.080, 129.500], ["M9", 450.080, 137.500], ["M9", 450.080, 145.500],
  ["M9", 507.680, 129.500], ["M9", 507.680, 137.500], ["M9", 507.680, 145.500],
  ["M9", 501.280, 129.500], ["M9", 501.280, 137.500], ["M9", 501.280, 145.500],
  ["M9", 494.880, 129.500], ["M9", 494.880, 137.500], ["M9", 494.880, 145.500],
  ["M9", 558.880, 129.500], ["M9", 558.880, 137.500], ["M9", 558.880, 145.500],
  ["M9", 552.480, 129.500], ["M9", 552.480, 137.500], ["M9", 552.480, 145.500],
  ["M9", 546.080, 129.500], ["M9", 546.080, 137.500], ["M9", 546.080, 145.500],
  ["M9", 610.080, 129.500], ["M9", 610.080, 137.500], ["M9", 610.080, 145.500],
  ["M9", 603.680, 129.500], ["M9", 603.680, 137.500], ["M9", 603.680, 145.500],
  ["M9", 597.280, 129.500], ["M9", 597.280, 137.500], ["M9", 597.280, 145.500],
  ["M9", 654.880, 129.500], ["M9", 654.880, 137.500], ["M9", 654.880, 145.500],
  ["M9", 648.480, 129.500], ["M9", 648.480, 137.500], ["M9", 648.480, 145.500],
  ["M9", 706.080, 129.500], ["M9", 706.080, 137.500], ["M9", 706.080, 145.500],
  ["M9", 699.680, 129.500], ["M9", 699.680, 137.500], ["M9", 699.680, 145.500],
  ["M9", 757.280, 129.500], ["M9", 757.280, 137.500], ["M9", 757.280, 145.500],
  ["M9", 750.880, 129.500], ["M9", 750.880, 137.500], ["M9", 750.880, 145.500],
  ["M9", 744.480, 129.500], ["M9", 744.480, 137.500], ["M9", 744.480, 145.500],
  ["M9", 808.480, 129.500], ["M9", 808.480, 137.500], ["M9", 808.480, 145.500],
  ["M9", 802.080, 129.500], ["M9", 802.080, 137.500], ["M9", 802.080, 145.500],
  ["M9", 795.680, 129.500], ["M9", 795.680, 137.500], ["M9", 795.680, 145.500],
  ["M9", 859.680, 129.500], ["M9", 859.680, 137.500], ["M9", 859.680, 145.500],
  ["M9", 853.280, 129.500], ["M9", 853.280, 137.500], ["M9", 853.280, 145.500],
  ["M9", 846.880, 129.500], ["M9", 846.880, 137.500], ["M9", 846.880, 145.500],
  ["M9", 8.480, 179.500], ["M9", 8.480, 187.500], ["M9", 8.480, 195.500],
  ["M9", 2.080, 179.500], ["M9", 2.080, 187.500], ["M9", 2.080, 195.500],
  ["M9", 59.680, 179.500], ["M9", 59.680, 187.500], ["M9", 59.680, 195.500],
  ["M9", 53.280, 179.500], ["M9", 53.280, 187.500], ["M9", 53.280, 195.500],
  ["M9", 46.880, 179.500], ["M9", 46.880, 187.500], ["M9", 46.880, 195.500],
  ["M9", 104.480, 179.500], ["M9", 104.480, 187.500], ["M9", 104.480, 195.500],
  ["M9", 98.080, 179.500], ["M9", 98.080, 187.500], ["M9", 98.080, 195.500],
  ["M9", 155.680, 179.500], ["M9", 155.680, 187.500], ["M9", 155.680, 195.500],
  ["M9", 149.280, 179.500], ["M9", 149.280, 187.500], ["M9", 149.280, 195.500],
  ["M9", 206.880, 179.500], ["M9", 206.880, 187.500], ["M9", 206.880, 195.500],
  ["M9", 200.480, 179.500], ["M9", 200.480, 187.500], ["M9", 200.480, 195.500],
  ["M9", 194.080, 179.500], ["M9", 194.080, 187.500], ["M9", 194.080, 195.500],
  ["M9", 258.080, 179.500], ["M9", 258.080, 187.500], ["M9", 258.080, 195.500],
  ["M9", 251.680, 179.500], ["M9", 251.680, 187.500], ["M9", 251.680, 195.500],
  ["M9", 245.280, 179.500], ["M9", 245.280, 187.500], ["M9", 245.280, 195.500],
  ["M9", 309.280, 179.500], ["M9", 309.280, 187.500], ["M9", 309.280, 195.500],
  ["M9", 302.880, 179.500], ["M9", 302.880, 187.500], ["M9", 302.880, 195.500],
  ["M9", 296.480, 179.500], ["M9", 296.480, 187.500], ["M9", 296.480, 195.500],
  ["M9", 354.080, 179.500], ["M9", 354.080, 187.500], ["M9", 354.080, 195.500],
  ["M9", 347.680, 179.500], ["M9", 347.680, 187.500], ["M9", 347.680, 195.500],
  ["M9", 405.280, 179.500], ["M9", 405.280, 187.500], ["M9", 405.280, 195.500],
  ["M9", 398.880, 179.500], ["M9", 398.880, 187.500], ["M9", 398.880, 195.500],
  ["M9", 456.480, 179.500], ["M9", 456.480, 187.500], ["M9", 456.480, 195.500],
  ["M9", 450.080, 179.500], ["M9", 450.080, 187.500], ["M9", 450.080, 195.500],
  ["M9", 507.680, 179.500], ["M9", 507.680, 187.500], ["M9", 507.680, 195.500],
  ["M9", 501.280, 179.500], ["M9", 501.280, 187.500], ["M9", 501.280, 195.500],
  ["M9", 494.880, 179.500], ["M9", 494.880, 187.500], ["M9", 494.880, 195.500],
  ["M9", 558.880, 179.500], ["M9", 558.880, 187.500], ["M9", 558.880, 195.500],
  ["M9", 552.480, 179.500], ["M9", 552.480, 187.500], ["M9", 552.480, 195.500],
  ["M9", 546.080, 179.500], ["M9", 546.080, 187.500], ["M9", 546.080, 195.500],
  ["M9", 610.080, 179.500], ["M9", 610.080, 187.500], ["M9", 610.080, 195.500],
  ["M9", 603.680, 179.500], ["M9", 603.680, 187.500], ["M9", 603.680, 195.500],
  ["M9", 597.280, 179.500], ["M9", 597.280, 187.500], ["M9", 597.280, 195.500],
  ["M9", 654.880, 179.500], ["M9", 654.880, 187.500], ["M9", 654.880, 195.500],
  ["M9", 648.480, 179.500], ["M9", 648.480, 187.500], ["M9", 648.480, 195.500],
  ["M9", 706.080, 179.500], ["M9", 706.080, 187.500], ["M9", 706.080, 195.500],
  ["M9", 699.680, 179.500], ["M9", 699.680, 187.500], ["M9", 699.680, 195.500],
  ["M9", 757.280, 179.500], ["M9", 757.280, 187.500], ["M9", 757.280, 195.500],
  ["M9", 750.880, 179.500], ["M9", 750.880, 187.500], ["M9", 750.880, 195.500],
  ["M9", 744.480, 179.500], ["M9", 744.480, 187.500], ["M9", 744.480, 195.500],
  ["M9", 808.480, 179.500], ["M9", 808.480, 187.500], ["M9", 808.480, 195.500],
  ["M9", 802.080, 179.500], ["M9", 802.080, 187.500], ["M9", 802.080, 195.500],
  ["M9", 795.680, 179.500], ["M9", 795.680, 187.500], ["M9", 795.680, 195.500],
  ["M9", 859.680, 179.500], ["M9", 859.680, 187.500], ["M9", 859.680, 195.500],
  ["M9", 853.280, 179.500], ["M9", 853.280, 187.500], ["M9", 853.280, 195.500],
  ["M9", 846.880, 179.500], ["M9", 846.880, 187.500], ["M9", 846.880, 195.500]]
