include = "signoff/gfsk_demod_4ch.limits.toml"
design = "designs/gfsk_demod_4ch.json"

# The derivative's own build folder, which flow/levels/gfsk_demod_4ch.mk names
[vars]
level = "build/gfsk_demod_4ch"
synth = "build/gfsk_demod_4ch/backend/synth.v"    # CI gives the synthesis folder's copy with -D

# The back end works on its own copy of the synthesised netlist, as the three-channel level does.
[files]
synth = "$synth"
def = "$level/backend/gfsk_demod_4ch.def"
gds = "$level/backend/gfsk_demod_4ch.gds"

# The updated kit: the technology LEF with the raised wire capacitance, and the cells as before
[platform]
lef = ["$level/updated_kit/sky130_fd_sc_hd_eco.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

# Each corner is extracted with the updated rules of the RC that sign-off pairs it with.
[[corner]]
name = "ss_100C_1v60"
rcx = "$level/updated_kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "$level/updated_kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "$level/updated_kit/rules.openrcx.sky130A.min.calibre"

# Coefficient banks and sample buffers, with the antenna gate area of the back end's copy
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$level/backend/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Survivor memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$level/backend/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM views set a 0.04 ns slew limit on the address and write-mask pins, which no cell of
# the kit meets at the slow corner. These pins are held to the SDC's 1.0 ns limit instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns max_transition on addr0, addr1 and wmask0 is below the output slew of every cell of the kit at ss; the SDC's design-wide 1.0 ns limit binds them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the eight chains are stitched by placement, so the RTL ties scan_out low and leaves scan_in open"

# RESETS AND SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_demod.u_core_reset_synchronizer.stage1", "u_demod.u_core_reset_synchronizer.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously at the port and released by its two-stage synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_demod.u_reg_reset_synchronizer.stage1", "u_demod.u_reg_reset_synchronizer.stage2"]
modes = ["func"]
reason = "the register reset is asserted asynchronously at the port and released by its two-stage synchronizer on the register clock; its output only holds the AXI handshake outputs low and clears no flop"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_demod.u_reg_sync_reset_synchronizer.stage1"]
modes = ["func"]
reason = "the register reset clears only the first stage of the synchronous-reset synchronizer, which holds a pulse that no register-clock edge samples; the two stages after it change only on register-clock edges, and every register-domain flop takes their output as a synchronous reset"

# The registers are 32-bit words, so the byte offset within a word selects nothing.
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register and coefficient word is 32 bits and word aligned; the interface document has the byte lanes chosen by wstrb"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/gfsk_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfsk_demod_shift.sdc"]

# Ports outside the locked budgets: the clock, the register-clock strobe, resets and test controls
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "reg_clk_en"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [6.25, 6.25]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [6.25, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Scan shift at 25 MHz: every port on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Static IR feeds: the strap ends on the die edge, where the SoC's ring meets them. The
# keep-out's edges feed nothing. The list is written by flow/power_sources.py from the routed DEF.
[power]
# 398 strap ends of VDD
sources.VDD = [
    ["met4", 32.66, 0.5], ["met4", 59.8, 0.5], ["met4", 86.94, 0.5],
    ["met4", 114.08, 0.5], ["met4", 141.22, 0.5], ["met4", 168.36, 0.5],
    ["met4", 195.5, 0.5], ["met4", 222.64, 0.5], ["met4", 249.78, 0.5],
    ["met4", 276.92, 0.5], ["met4", 304.06, 0.5], ["met4", 331.2, 0.5],
    ["met4", 358.34, 0.5], ["met4", 385.48, 0.5], ["met4", 412.62, 0.5],
    ["met4", 439.76, 0.5], ["met4", 466.9, 0.5], ["met4", 494.04, 0.5],
    ["met4", 521.18, 0.5], ["met4", 548.32, 0.5], ["met4", 575.46, 0.5],
    ["met4", 602.6, 0.5], ["met4", 629.74, 0.5], ["met4", 656.88, 0.5],
    ["met4", 684.02, 0.5], ["met4", 711.16, 0.5], ["met4", 738.3, 0.5],
    ["met4", 765.44, 0.5], ["met4", 765.44, 2474.7], ["met4", 792.58, 0.5],
    ["met4", 792.58, 2474.7], ["met4", 819.72, 0.5], ["met4", 819.72, 2474.7],
    ["met4", 846.86, 0.5], ["met4", 846.86, 2474.7], ["met4", 874.0, 0.5],
    ["met4", 874.0, 2474.7], ["met4", 901.14, 0.5], ["met4", 901.14, 2474.7],
    ["met4", 928.28, 0.5], ["met4", 928.28, 2474.7], ["met4", 955.42, 0.5],
    ["met4", 955.42, 2474.7], ["met4", 982.56, 0.5], ["met4", 982.56, 2474.7],
    ["met4", 1009.7, 0.5], ["met4", 1009.7, 2474.7], ["met4", 1036.84, 0.5],
    ["met4", 1036.84, 2474.7], ["met4", 1063.98, 0.5], ["met4", 1063.98, 2474.7],
    ["met4", 1091.12, 0.5], ["met4", 1091.12, 2474.7], ["met4", 1118.26, 0.5],
    ["met4", 1118.26, 2474.7], ["met4", 1145.4, 0.5], ["met4", 1145.4, 2474.7],
    ["met4", 1172.54, 0.5], ["met4", 1172.54, 2474.7], ["met4", 1199.68, 0.5],
    ["met4", 1199.68, 2474.7], ["met4", 1226.82, 0.5], ["met4", 1226.82, 2474.7],
    ["met4", 1253.96, 0.5], ["met4", 1253.96, 2474.7], ["met4", 1281.1, 0.5],
    ["met4", 1281.1, 2474.7], ["met4", 1308.24, 0.5], ["met4", 1308.24, 2474.7],
    ["met4", 1335.38, 0.5], ["met4", 1335.38, 2474.7], ["met4", 1362.52, 0.5],
    ["met4", 1362.52, 2474.7], ["met4", 1389.66, 0.5], ["met4", 1389.66, 2474.7],
    ["met4", 1416.8, 0.5], ["met4", 1416.8, 2474.7], ["met4", 1443.94, 0.5],
    ["met4", 1443.94, 2474.7], ["met4", 1471.08, 0.5], ["met4", 1471.08, 2474.7],
    ["met4", 1498.22, 0.5], ["met4", 1498.22, 2474.7], ["met4", 1525.36, 0.5],
    ["met4", 1525.36, 2474.7], ["met4", 1552.5, 0.5], ["met4", 1552.5, 2474.7],
    ["met4", 1579.64, 0.5], ["met4", 1579.64, 2474.7], ["met4", 1606.78, 0.5],
    ["met4", 1606.78, 2474.7], ["met4", 1633.92, 0.5], ["met4", 1633.92, 2474.7],
    ["met4", 1661.06, 0.5], ["met4", 1661.06, 2474.7], ["met4", 1688.2, 0.5],
    ["met4", 1688.2, 2474.7], ["met4", 1715.34, 0.5], ["met4", 1715.34, 2474.7],
    ["met4", 1742.48, 0.5], ["met4", 1742.48, 2474.7], ["met4", 1769.62, 0.5],
    ["met4", 1769.62, 2474.7], ["met4", 1796.76, 0.5], ["met4", 1796.76, 2474.7],
    ["met4", 1823.9, 0.5], ["met4", 1823.9, 2474.7], ["met4", 1851.04, 0.5],
    ["met4", 1851.04, 2474.7], ["met4", 1878.18, 0.5], ["met4", 1878.18, 2474.7],
    ["met4", 1905.32, 0.5], ["met4", 1905.32, 2474.7], ["met4", 1932.46, 0.5],
    ["met4", 1932.46, 2474.7], ["met4", 1959.6, 0.5], ["met4", 1959.6, 2474.7],
    ["met4", 1986.74, 0.5], ["met4", 1986.74, 2474.7], ["met4", 2013.88, 0.5],
    ["met4", 2013.88, 2474.7], ["met4", 2041.02, 0.5], ["met4", 2041.02, 2474.7],
    ["met4", 2068.16, 0.5], ["met4", 2068.16, 2474.7], ["met4", 2095.3, 0.5],
    ["met4", 2095.3, 2474.7], ["met4", 2122.44, 0.5], ["met4", 2122.44, 2474.7],
    ["met4", 2149.58, 0.5], ["met4", 2149.58, 2474.7], ["met4", 2176.72, 0.5],
    ["met4", 2176.72, 2474.7], ["met4", 2203.86, 0.5], ["met4", 2203.86, 2474.7],
    ["met4", 2231.0, 0.5], ["met4", 2231.0, 2474.7], ["met4", 2258.14, 0.5],
    ["met4", 2258.14, 2474.7], ["met4", 2285.28, 0.5], ["met4", 2285.28, 2474.7],
    ["met4", 2312.42, 0.5], ["met4", 2312.42, 2474.7], ["met4", 2339.56, 0.5],
    ["met4", 2339.56, 2474.7], ["met4", 2366.7, 0.5], ["met4", 2366.7, 2474.7],
    ["met4", 2393.84, 0.5], ["met4", 2393.84, 2474.7], ["met4", 2420.98, 0.5],
    ["met4", 2420.98, 2474.7], ["met4", 2448.12, 0.5], ["met4", 2448.12, 2474.7],
    ["met4", 2475.26, 0.5], ["met4", 2475.26, 2474.7], ["met4", 2502.4, 0.5],
    ["met4", 2502.4, 2474.7], ["met4", 2529.54, 0.5], ["met4", 2529.54, 2474.7],
    ["met4", 2556.68, 0.5], ["met4", 2556.68, 2474.7], ["met4", 2583.82, 0.5],
    ["met4", 2583.82, 2474.7], ["met4", 2610.96, 0.5], ["met4", 2610.96, 2474.7],
    ["met4", 2638.1, 0.5], ["met4", 2638.1, 2474.7], ["met4", 2665.24, 0.5],
    ["met4", 2665.24, 2474.7], ["met4", 2692.38, 0.5], ["met4", 2692.38, 2474.7],
    ["met4", 2719.52, 0.5], ["met4", 2719.52, 2474.7], ["met4", 2746.66, 0.5],
    ["met4", 2746.66, 2474.7], ["met4", 2773.8, 0.5], ["met4", 2773.8, 2474.7],
    ["met4", 2800.94, 0.5], ["met4", 2800.94, 2474.7], ["met4", 2828.08, 0.5],
    ["met4", 2828.08, 2474.7], ["met4", 2855.22, 0.5], ["met4", 2855.22, 2474.7],
    ["met4", 2882.36, 0.5], ["met4", 2882.36, 2474.7], ["met4", 2909.5, 0.5],
    ["met4", 2909.5, 2474.7], ["met4", 2936.64, 0.5], ["met4", 2936.64, 2474.7],
    ["met4", 2963.78, 0.5], ["met4", 2963.78, 2474.7], ["met4", 2990.92, 0.5],
    ["met4", 2990.92, 2474.7], ["met4", 3018.06, 0.5], ["met4", 3018.06, 2474.7],
    ["met4", 3045.2, 0.5], ["met4", 3045.2, 2474.7], ["met4", 3072.34, 0.5],
    ["met4", 3072.34, 2474.7], ["met4", 3099.48, 0.5], ["met4", 3099.48, 2474.7],
    ["met4", 3126.62, 0.5], ["met4", 3126.62, 2474.7], ["met4", 3153.76, 0.5],
    ["met4", 3153.76, 2474.7], ["met4", 3180.9, 0.5], ["met4", 3180.9, 2474.7],
    ["met4", 3208.04, 0.5], ["met4", 3208.04, 2474.7], ["met4", 3235.18, 0.5],
    ["met4", 3235.18, 2474.7], ["met4", 3262.32, 0.5], ["met4", 3262.32, 2474.7],
    ["met4", 3289.46, 0.5], ["met4", 3289.46, 2474.7], ["met4", 3316.6, 0.5],
    ["met4", 3316.6, 2474.7], ["met4", 3343.74, 0.5], ["met4", 3343.74, 2474.7],
    ["met4", 3370.88, 0.5], ["met4", 3370.88, 2474.7], ["met4", 3398.02, 0.5],
    ["met4", 3398.02, 2474.7], ["met4", 3425.16, 0.5], ["met4", 3425.16, 2474.7],
    ["met4", 3452.3, 0.5], ["met4", 3452.3, 2474.7], ["met4", 3479.44, 0.5],
    ["met4", 3479.44, 2474.7], ["met4", 3506.58, 0.5], ["met4", 3506.58, 2474.7],
    ["met4", 3533.72, 0.5], ["met4", 3533.72, 2474.7], ["met4", 3560.86, 0.5],
    ["met4", 3560.86, 2474.7], ["met4", 3588.0, 0.5], ["met4", 3588.0, 2474.7],
    ["met4", 3615.14, 0.5], ["met4", 3615.14, 2474.7], ["met4", 3642.28, 0.5],
    ["met4", 3642.28, 2474.7], ["met4", 3669.42, 0.5], ["met4", 3669.42, 2474.7],
    ["met4", 3696.56, 0.5], ["met4", 3696.56, 2474.7], ["met5", 0.5, 32.64],
    ["met5", 0.5, 59.84], ["met5", 0.5, 87.04], ["met5", 0.5, 114.24],
    ["met5", 0.5, 141.44], ["met5", 0.5, 168.64], ["met5", 0.5, 195.84],
    ["met5", 0.5, 223.04], ["met5", 0.5, 250.24], ["met5", 0.5, 277.44],
    ["met5", 0.5, 304.64], ["met5", 0.5, 331.84], ["met5", 0.5, 359.04],
    ["met5", 0.5, 386.24], ["met5", 0.5, 413.44], ["met5", 0.5, 440.64],
    ["met5", 0.5, 467.84], ["met5", 0.5, 495.04], ["met5", 0.5, 522.24],
    ["met5", 0.5, 549.44], ["met5", 0.5, 576.64], ["met5", 0.5, 603.84],
    ["met5", 0.5, 631.04], ["met5", 0.5, 658.24], ["met5", 0.5, 685.44],
    ["met5", 0.5, 712.64], ["met5", 0.5, 739.84], ["met5", 0.5, 767.04],
    ["met5", 0.5, 794.24], ["met5", 0.5, 821.44], ["met5", 0.5, 848.64],
    ["met5", 0.5, 875.84], ["met5", 0.5, 903.04], ["met5", 0.5, 930.24],
    ["met5", 0.5, 957.44], ["met5", 0.5, 984.64], ["met5", 0.5, 1011.84],
    ["met5", 0.5, 1039.04], ["met5", 0.5, 1066.24], ["met5", 0.5, 1093.44],
    ["met5", 0.5, 1120.64], ["met5", 0.5, 1147.84], ["met5", 0.5, 1175.04],
    ["met5", 0.5, 1202.24], ["met5", 0.5, 1229.44], ["met5", 0.5, 1256.64],
    ["met5", 0.5, 1283.84], ["met5", 0.5, 1311.04], ["met5", 0.5, 1338.24],
    ["met5", 0.5, 1365.44], ["met5", 0.5, 1392.64], ["met5", 0.5, 1419.84],
    ["met5", 0.5, 1447.04], ["met5", 0.5, 1474.24], ["met5", 0.5, 1501.44],
    ["met5", 0.5, 1528.64], ["met5", 0.5, 1555.84], ["met5", 0.5, 1583.04],
    ["met5", 0.5, 1610.24], ["met5", 0.5, 1637.44], ["met5", 0.5, 1664.64],
    ["met5", 0.5, 1691.84], ["met5", 0.5, 1719.04], ["met5", 3708.94, 32.64],
    ["met5", 3708.94, 59.84], ["met5", 3708.94, 87.04], ["met5", 3708.94, 114.24],
    ["met5", 3708.94, 141.44], ["met5", 3708.94, 168.64], ["met5", 3708.94, 195.84],
    ["met5", 3708.94, 223.04], ["met5", 3708.94, 250.24], ["met5", 3708.94, 277.44],
    ["met5", 3708.94, 304.64], ["met5", 3708.94, 331.84], ["met5", 3708.94, 359.04],
    ["met5", 3708.94, 386.24], ["met5", 3708.94, 413.44], ["met5", 3708.94, 440.64],
    ["met5", 3708.94, 467.84], ["met5", 3708.94, 495.04], ["met5", 3708.94, 522.24],
    ["met5", 3708.94, 549.44], ["met5", 3708.94, 576.64], ["met5", 3708.94, 603.84],
    ["met5", 3708.94, 631.04], ["met5", 3708.94, 658.24], ["met5", 3708.94, 685.44],
    ["met5", 3708.94, 712.64], ["met5", 3708.94, 739.84], ["met5", 3708.94, 767.04],
    ["met5", 3708.94, 794.24], ["met5", 3708.94, 821.44], ["met5", 3708.94, 848.64],
    ["met5", 3708.94, 875.84], ["met5", 3708.94, 903.04], ["met5", 3708.94, 930.24],
    ["met5", 3708.94, 957.44], ["met5", 3708.94, 984.64], ["met5", 3708.94, 1011.84],
    ["met5", 3708.94, 1039.04], ["met5", 3708.94, 1066.24], ["met5", 3708.94, 1093.44],
    ["met5", 3708.94, 1120.64], ["met5", 3708.94, 1147.84], ["met5", 3708.94, 1175.04],
    ["met5", 3708.94, 1202.24], ["met5", 3708.94, 1229.44], ["met5", 3708.94, 1256.64],
    ["met5", 3708.94, 1283.84], ["met5", 3708.94, 1311.04], ["met5", 3708.94, 1338.24],
    ["met5", 3708.94, 1365.44], ["met5", 3708.94, 1392.64], ["met5", 3708.94, 1419.84],
    ["met5", 3708.94, 1447.04], ["met5", 3708.94, 1474.24], ["met5", 3708.94, 1501.44],
    ["met5", 3708.94, 1528.64], ["met5", 3708.94, 1555.84], ["met5", 3708.94, 1583.04],
    ["met5", 3708.94, 1610.24], ["met5", 3708.94, 1637.44], ["met5", 3708.94, 1664.64],
    ["met5", 3708.94, 1691.84], ["met5", 3708.94, 1719.04], ["met5", 3708.94, 1746.24],
    ["met5", 3708.94, 1773.44], ["met5", 3708.94, 1800.64], ["met5", 3708.94, 1827.84],
    ["met5", 3708.94, 1855.04], ["met5", 3708.94, 1882.24], ["met5", 3708.94, 1909.44],
    ["met5", 3708.94, 1936.64], ["met5", 3708.94, 1963.84], ["met5", 3708.94, 1991.04],
    ["met5", 3708.94, 2018.24], ["met5", 3708.94, 2045.44], ["met5", 3708.94, 2072.64],
    ["met5", 3708.94, 2099.84], ["met5", 3708.94, 2127.04], ["met5", 3708.94, 2154.24],
    ["met5", 3708.94, 2181.44], ["met5", 3708.94, 2208.64], ["met5", 3708.94, 2235.84],
    ["met5", 3708.94, 2263.04], ["met5", 3708.94, 2290.24], ["met5", 3708.94, 2317.44],
    ["met5", 3708.94, 2344.64], ["met5", 3708.94, 2371.84], ["met5", 3708.94, 2399.04],
    ["met5", 3708.94, 2426.24], ["met5", 3708.94, 2453.44],
]
# 399 strap ends of VSS
sources.VSS = [
    ["met4", 19.09, 0.5], ["met4", 46.23, 0.5], ["met4", 73.37, 0.5],
    ["met4", 100.51, 0.5], ["met4", 127.65, 0.5], ["met4", 154.79, 0.5],
    ["met4", 181.93, 0.5], ["met4", 209.07, 0.5], ["met4", 236.21, 0.5],
    ["met4", 263.35, 0.5], ["met4", 290.49, 0.5], ["met4", 317.63, 0.5],
    ["met4", 344.77, 0.5], ["met4", 371.91, 0.5], ["met4", 399.05, 0.5],
    ["met4", 426.19, 0.5], ["met4", 453.33, 0.5], ["met4", 480.47, 0.5],
    ["met4", 507.61, 0.5], ["met4", 534.75, 0.5], ["met4", 561.89, 0.5],
    ["met4", 589.03, 0.5], ["met4", 616.17, 0.5], ["met4", 643.31, 0.5],
    ["met4", 670.45, 0.5], ["met4", 697.59, 0.5], ["met4", 724.73, 0.5],
    ["met4", 751.87, 0.5], ["met4", 751.87, 2474.7], ["met4", 779.01, 0.5],
    ["met4", 779.01, 2474.7], ["met4", 806.15, 0.5], ["met4", 806.15, 2474.7],
    ["met4", 833.29, 0.5], ["met4", 833.29, 2474.7], ["met4", 860.43, 0.5],
    ["met4", 860.43, 2474.7], ["met4", 887.57, 0.5], ["met4", 887.57, 2474.7],
    ["met4", 914.71, 0.5], ["met4", 914.71, 2474.7], ["met4", 941.85, 0.5],
    ["met4", 941.85, 2474.7], ["met4", 968.99, 0.5], ["met4", 968.99, 2474.7],
    ["met4", 996.13, 0.5], ["met4", 996.13, 2474.7], ["met4", 1023.27, 0.5],
    ["met4", 1023.27, 2474.7], ["met4", 1050.41, 0.5], ["met4", 1050.41, 2474.7],
    ["met4", 1077.55, 0.5], ["met4", 1077.55, 2474.7], ["met4", 1104.69, 0.5],
    ["met4", 1104.69, 2474.7], ["met4", 1131.83, 0.5], ["met4", 1131.83, 2474.7],
    ["met4", 1158.97, 0.5], ["met4", 1158.97, 2474.7], ["met4", 1186.11, 0.5],
    ["met4", 1186.11, 2474.7], ["met4", 1213.25, 0.5], ["met4", 1213.25, 2474.7],
    ["met4", 1240.39, 0.5], ["met4", 1240.39, 2474.7], ["met4", 1267.53, 0.5],
    ["met4", 1267.53, 2474.7], ["met4", 1294.67, 0.5], ["met4", 1294.67, 2474.7],
    ["met4", 1321.81, 0.5], ["met4", 1321.81, 2474.7], ["met4", 1348.95, 0.5],
    ["met4", 1348.95, 2474.7], ["met4", 1376.09, 0.5], ["met4", 1376.09, 2474.7],
    ["met4", 1403.23, 0.5], ["met4", 1403.23, 2474.7], ["met4", 1430.37, 0.5],
    ["met4", 1430.37, 2474.7], ["met4", 1457.51, 0.5], ["met4", 1457.51, 2474.7],
    ["met4", 1484.65, 0.5], ["met4", 1484.65, 2474.7], ["met4", 1511.79, 0.5],
    ["met4", 1511.79, 2474.7], ["met4", 1538.93, 0.5], ["met4", 1538.93, 2474.7],
    ["met4", 1566.07, 0.5], ["met4", 1566.07, 2474.7], ["met4", 1593.21, 0.5],
    ["met4", 1593.21, 2474.7], ["met4", 1620.35, 0.5], ["met4", 1620.35, 2474.7],
    ["met4", 1647.49, 0.5], ["met4", 1647.49, 2474.7], ["met4", 1674.63, 0.5],
    ["met4", 1674.63, 2474.7], ["met4", 1701.77, 0.5], ["met4", 1701.77, 2474.7],
    ["met4", 1728.91, 0.5], ["met4", 1728.91, 2474.7], ["met4", 1756.05, 0.5],
    ["met4", 1756.05, 2474.7], ["met4", 1783.19, 0.5], ["met4", 1783.19, 2474.7],
    ["met4", 1810.33, 0.5], ["met4", 1810.33, 2474.7], ["met4", 1837.47, 0.5],
    ["met4", 1837.47, 2474.7], ["met4", 1864.61, 0.5], ["met4", 1864.61, 2474.7],
    ["met4", 1891.75, 0.5], ["met4", 1891.75, 2474.7], ["met4", 1918.89, 0.5],
    ["met4", 1918.89, 2474.7], ["met4", 1946.03, 0.5], ["met4", 1946.03, 2474.7],
    ["met4", 1973.17, 0.5], ["met4", 1973.17, 2474.7], ["met4", 2000.31, 0.5],
    ["met4", 2000.31, 2474.7], ["met4", 2027.45, 0.5], ["met4", 2027.45, 2474.7],
    ["met4", 2054.59, 0.5], ["met4", 2054.59, 2474.7], ["met4", 2081.73, 0.5],
    ["met4", 2081.73, 2474.7], ["met4", 2108.87, 0.5], ["met4", 2108.87, 2474.7],
    ["met4", 2136.01, 0.5], ["met4", 2136.01, 2474.7], ["met4", 2163.15, 0.5],
    ["met4", 2163.15, 2474.7], ["met4", 2190.29, 0.5], ["met4", 2190.29, 2474.7],
    ["met4", 2217.43, 0.5], ["met4", 2217.43, 2474.7], ["met4", 2244.57, 0.5],
    ["met4", 2244.57, 2474.7], ["met4", 2271.71, 0.5], ["met4", 2271.71, 2474.7],
    ["met4", 2298.85, 0.5], ["met4", 2298.85, 2474.7], ["met4", 2325.99, 0.5],
    ["met4", 2325.99, 2474.7], ["met4", 2353.13, 0.5], ["met4", 2353.13, 2474.7],
    ["met4", 2380.27, 0.5], ["met4", 2380.27, 2474.7], ["met4", 2407.41, 0.5],
    ["met4", 2407.41, 2474.7], ["met4", 2434.55, 0.5], ["met4", 2434.55, 2474.7],
    ["met4", 2461.69, 0.5], ["met4", 2461.69, 2474.7], ["met4", 2488.83, 0.5],
    ["met4", 2488.83, 2474.7], ["met4", 2515.97, 0.5], ["met4", 2515.97, 2474.7],
    ["met4", 2543.11, 0.5], ["met4", 2543.11, 2474.7], ["met4", 2570.25, 0.5],
    ["met4", 2570.25, 2474.7], ["met4", 2597.39, 0.5], ["met4", 2597.39, 2474.7],
    ["met4", 2624.53, 0.5], ["met4", 2624.53, 2474.7], ["met4", 2651.67, 0.5],
    ["met4", 2651.67, 2474.7], ["met4", 2678.81, 0.5], ["met4", 2678.81, 2474.7],
    ["met4", 2705.95, 0.5], ["met4", 2705.95, 2474.7], ["met4", 2733.09, 0.5],
    ["met4", 2733.09, 2474.7], ["met4", 2760.23, 0.5], ["met4", 2760.23, 2474.7],
    ["met4", 2787.37, 0.5], ["met4", 2787.37, 2474.7], ["met4", 2814.51, 0.5],
    ["met4", 2814.51, 2474.7], ["met4", 2841.65, 0.5], ["met4", 2841.65, 2474.7],
    ["met4", 2868.79, 0.5], ["met4", 2868.79, 2474.7], ["met4", 2895.93, 0.5],
    ["met4", 2895.93, 2474.7], ["met4", 2923.07, 0.5], ["met4", 2923.07, 2474.7],
    ["met4", 2950.21, 0.5], ["met4", 2950.21, 2474.7], ["met4", 2977.35, 0.5],
    ["met4", 2977.35, 2474.7], ["met4", 3004.49, 0.5], ["met4", 3004.49, 2474.7],
    ["met4", 3031.63, 0.5], ["met4", 3031.63, 2474.7], ["met4", 3058.77, 0.5],
    ["met4", 3058.77, 2474.7], ["met4", 3085.91, 0.5], ["met4", 3085.91, 2474.7],
    ["met4", 3113.05, 0.5], ["met4", 3113.05, 2474.7], ["met4", 3140.19, 0.5],
    ["met4", 3140.19, 2474.7], ["met4", 3167.33, 0.5], ["met4", 3167.33, 2474.7],
    ["met4", 3194.47, 0.5], ["met4", 3194.47, 2474.7], ["met4", 3221.61, 0.5],
    ["met4", 3221.61, 2474.7], ["met4", 3248.75, 0.5], ["met4", 3248.75, 2474.7],
    ["met4", 3275.89, 0.5], ["met4", 3275.89, 2474.7], ["met4", 3303.03, 0.5],
    ["met4", 3303.03, 2474.7], ["met4", 3330.17, 0.5], ["met4", 3330.17, 2474.7],
    ["met4", 3357.31, 0.5], ["met4", 3357.31, 2474.7], ["met4", 3384.45, 0.5],
    ["met4", 3384.45, 2474.7], ["met4", 3411.59, 0.5], ["met4", 3411.59, 2474.7],
    ["met4", 3438.73, 0.5], ["met4", 3438.73, 2474.7], ["met4", 3465.87, 0.5],
    ["met4", 3465.87, 2474.7], ["met4", 3493.01, 0.5], ["met4", 3493.01, 2474.7],
    ["met4", 3520.15, 0.5], ["met4", 3520.15, 2474.7], ["met4", 3547.29, 0.5],
    ["met4", 3547.29, 2474.7], ["met4", 3574.43, 0.5], ["met4", 3574.43, 2474.7],
    ["met4", 3601.57, 0.5], ["met4", 3601.57, 2474.7], ["met4", 3628.71, 0.5],
    ["met4", 3628.71, 2474.7], ["met4", 3655.85, 0.5], ["met4", 3655.85, 2474.7],
    ["met4", 3682.99, 0.5], ["met4", 3682.99, 2474.7], ["met5", 0.5, 19.04],
    ["met5", 0.5, 46.24], ["met5", 0.5, 73.44], ["met5", 0.5, 100.64],
    ["met5", 0.5, 127.84], ["met5", 0.5, 155.04], ["met5", 0.5, 182.24],
    ["met5", 0.5, 209.44], ["met5", 0.5, 236.64], ["met5", 0.5, 263.84],
    ["met5", 0.5, 291.04], ["met5", 0.5, 318.24], ["met5", 0.5, 345.44],
    ["met5", 0.5, 372.64], ["met5", 0.5, 399.84], ["met5", 0.5, 427.04],
    ["met5", 0.5, 454.24], ["met5", 0.5, 481.44], ["met5", 0.5, 508.64],
    ["met5", 0.5, 535.84], ["met5", 0.5, 563.04], ["met5", 0.5, 590.24],
    ["met5", 0.5, 617.44], ["met5", 0.5, 644.64], ["met5", 0.5, 671.84],
    ["met5", 0.5, 699.04], ["met5", 0.5, 726.24], ["met5", 0.5, 753.44],
    ["met5", 0.5, 780.64], ["met5", 0.5, 807.84], ["met5", 0.5, 835.04],
    ["met5", 0.5, 862.24], ["met5", 0.5, 889.44], ["met5", 0.5, 916.64],
    ["met5", 0.5, 943.84], ["met5", 0.5, 971.04], ["met5", 0.5, 998.24],
    ["met5", 0.5, 1025.44], ["met5", 0.5, 1052.64], ["met5", 0.5, 1079.84],
    ["met5", 0.5, 1107.04], ["met5", 0.5, 1134.24], ["met5", 0.5, 1161.44],
    ["met5", 0.5, 1188.64], ["met5", 0.5, 1215.84], ["met5", 0.5, 1243.04],
    ["met5", 0.5, 1270.24], ["met5", 0.5, 1297.44], ["met5", 0.5, 1324.64],
    ["met5", 0.5, 1351.84], ["met5", 0.5, 1379.04], ["met5", 0.5, 1406.24],
    ["met5", 0.5, 1433.44], ["met5", 0.5, 1460.64], ["met5", 0.5, 1487.84],
    ["met5", 0.5, 1515.04], ["met5", 0.5, 1542.24], ["met5", 0.5, 1569.44],
    ["met5", 0.5, 1596.64], ["met5", 0.5, 1623.84], ["met5", 0.5, 1651.04],
    ["met5", 0.5, 1678.24], ["met5", 0.5, 1705.44], ["met5", 3708.94, 19.04],
    ["met5", 3708.94, 46.24], ["met5", 3708.94, 73.44], ["met5", 3708.94, 100.64],
    ["met5", 3708.94, 127.84], ["met5", 3708.94, 155.04], ["met5", 3708.94, 182.24],
    ["met5", 3708.94, 209.44], ["met5", 3708.94, 236.64], ["met5", 3708.94, 263.84],
    ["met5", 3708.94, 291.04], ["met5", 3708.94, 318.24], ["met5", 3708.94, 345.44],
    ["met5", 3708.94, 372.64], ["met5", 3708.94, 399.84], ["met5", 3708.94, 427.04],
    ["met5", 3708.94, 454.24], ["met5", 3708.94, 481.44], ["met5", 3708.94, 508.64],
    ["met5", 3708.94, 535.84], ["met5", 3708.94, 563.04], ["met5", 3708.94, 590.24],
    ["met5", 3708.94, 617.44], ["met5", 3708.94, 644.64], ["met5", 3708.94, 671.84],
    ["met5", 3708.94, 699.04], ["met5", 3708.94, 726.24], ["met5", 3708.94, 753.44],
    ["met5", 3708.94, 780.64], ["met5", 3708.94, 807.84], ["met5", 3708.94, 835.04],
    ["met5", 3708.94, 862.24], ["met5", 3708.94, 889.44], ["met5", 3708.94, 916.64],
    ["met5", 3708.94, 943.84], ["met5", 3708.94, 971.04], ["met5", 3708.94, 998.24],
    ["met5", 3708.94, 1025.44], ["met5", 3708.94, 1052.64], ["met5", 3708.94, 1079.84],
    ["met5", 3708.94, 1107.04], ["met5", 3708.94, 1134.24], ["met5", 3708.94, 1161.44],
    ["met5", 3708.94, 1188.64], ["met5", 3708.94, 1215.84], ["met5", 3708.94, 1243.04],
    ["met5", 3708.94, 1270.24], ["met5", 3708.94, 1297.44], ["met5", 3708.94, 1324.64],
    ["met5", 3708.94, 1351.84], ["met5", 3708.94, 1379.04], ["met5", 3708.94, 1406.24],
    ["met5", 3708.94, 1433.44], ["met5", 3708.94, 1460.64], ["met5", 3708.94, 1487.84],
    ["met5", 3708.94, 1515.04], ["met5", 3708.94, 1542.24], ["met5", 3708.94, 1569.44],
    ["met5", 3708.94, 1596.64], ["met5", 3708.94, 1623.84], ["met5", 3708.94, 1651.04],
    ["met5", 3708.94, 1678.24], ["met5", 3708.94, 1705.44], ["met5", 3708.94, 1732.64],
    ["met5", 3708.94, 1759.84], ["met5", 3708.94, 1787.04], ["met5", 3708.94, 1814.24],
    ["met5", 3708.94, 1841.44], ["met5", 3708.94, 1868.64], ["met5", 3708.94, 1895.84],
    ["met5", 3708.94, 1923.04], ["met5", 3708.94, 1950.24], ["met5", 3708.94, 1977.44],
    ["met5", 3708.94, 2004.64], ["met5", 3708.94, 2031.84], ["met5", 3708.94, 2059.04],
    ["met5", 3708.94, 2086.24], ["met5", 3708.94, 2113.44], ["met5", 3708.94, 2140.64],
    ["met5", 3708.94, 2167.84], ["met5", 3708.94, 2195.04], ["met5", 3708.94, 2222.24],
    ["met5", 3708.94, 2249.44], ["met5", 3708.94, 2276.64], ["met5", 3708.94, 2303.84],
    ["met5", 3708.94, 2331.04], ["met5", 3708.94, 2358.24], ["met5", 3708.94, 2385.44],
    ["met5", 3708.94, 2412.64], ["met5", 3708.94, 2439.84], ["met5", 3708.94, 2467.04],
]
