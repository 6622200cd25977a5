# ============================================================================
# ste1024.toml : sign-off configuration of the flat ste1024 level
# ============================================================================

include = ["signoff/ste1024.limits.toml", "signoff/ste1024.bumps.toml"]
design  = "design.json"
patience = 3

# The flow's work folder; another variant is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "$flow/results/asap7/ste/base/1_2_yosys.v"
odb   = "$flow/results/asap7/ste/eco/6_final.odb"
gds   = "$flow/results/asap7/ste/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32_model.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ste_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ste_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ste_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low until then"

[[allow]]
what   = "unread_input"
names  = ["gw_order_data[121]", "gw_order_data[120]", "gw_order_data[119]", "gw_order_data[118]",
          "gw_order_data[117]", "gw_order_data[116]", "gw_order_data[47]", "gw_order_data[46]",
          "gw_order_data[45]", "gw_order_data[44]", "gw_order_data[43]", "gw_order_data[42]",
          "mt_print_data[31]", "mt_print_data[30]", "mt_print_data[29]", "mt_print_data[28]",
          "mt_print_data[27]", "mt_print_data[26]", "mt_print_data[25]", "mt_print_data[24]",
          "mt_print_data[23]", "mt_print_data[22]", "mt_print_data[21]", "mt_print_data[20]",
          "mt_print_data[19]", "mt_print_data[18]", "mt_print_data[17]", "mt_print_data[16]",
          "mt_print_data[15]", "mt_print_data[14]", "mt_print_data[13]", "mt_print_data[12]",
          "mt_print_data[11]", "mt_print_data[10]", "mt_print_data[9]", "mt_print_data[8]",
          "mt_print_data[7]", "mt_print_data[6]", "mt_print_data[5]", "mt_print_data[4]",
          "mt_print_data[3]", "mt_print_data[2]", "mt_print_data[1]", "mt_print_data[0]"]
reason = "the order message ignores bits 121:116 and 47:42, and the print's quantity and sequence (bits 31:0) are not used by the engine"

[[allow]]
what   = "constant_output"
names  = ["gw_ack_data[59]", "gw_ack_data[58]"]
reason = "bits 59:58 of the acknowledgment are zero by format"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes between clock branches"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge", "u_apb.reset_late", "u_tap.mbist_request", "u_mbist.done", "u_mbist.busy"]
reason = "register access request and acknowledge, the core-held flag, the MBIST request and the MBIST done and busy status each enter a two-stage synchronizer; the core-held flag (core_held in rtl/ste_apb.sv) and the core's delayed reset (reset_late) are equal registers, which synthesis merges into one named u_apb.reset_late"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data"]
reason = "address, direction and write data are written only with a new request and held from it until its acknowledge, and the core loads them when the synchronized request arrives; the core takes no request while the synchronized presetn is low or in the cycle after its own reset, so a request and data left from before a bridge reset are never performed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_hold", "u_apb.error_hold"]
reason = "read data and error are held until the synchronized acknowledge loads them into prdata and pslverr"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.pass", "u_mbist.fail"]
reason = "the pass and fail bits are final before done rises and change only together with done, at a reset or a start; the TAP loads them once, at the tck edge at which the synchronized done rises, holds them while it stays high, and takes done only with a pass or fail bit for every macro"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_solid_only"]
reason = "the background select is written at the same falling tck edge as the MBIST request, and the core reads it only at a start, two clk edges after the synchronized request rises, and holds its copy while the run lasts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist"]
reason = "each reset pin enters a two-stage synchronizer whose output is the synchronous reset of its domain, and presetn enters a second one of clk whose output holds off the core's register accesses"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "in test modes the reset synchronizers are scan cells loaded through their chains, and the tester holds both reset pins inactive"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n clears the TAP asynchronously, and IEEE 1149.1 holds TMS high while it rises, so the controller stays in Test-Logic-Reset whichever tck edge sees the release"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make views writes them from the final database; the text views are
# committed under views/.
[[rebuilt]]
committed = "views/ste.lef"
built     = "build/views/ste.lef"

[[rebuilt]]
committed = "views/ste_func_*.lib"
built     = "build/views/ste_func_*.lib"

[[rebuilt]]
committed = "views/ste_*.sdc"
built     = "build/views/ste_*.sdc"

# ----------------------------------------------------------------------------
# Project faults
# ----------------------------------------------------------------------------
# Each is planted in sign-off's copy of the project and its build. The
# database faults rewrite the final database in place, through relative
# paths, so that only the copy changes.
[[fault]]
name    = "pin_out_of_order"
build   = "python3 tests/cases/make_bad_db.py --case pin_order --db build/flow/results/asap7/ste/eco/6_final.odb --out build/flow/results/asap7/ste/eco/6_final.odb"
command = "make final-check"
says    = "west-edge pins are out of the frozen order"
needs   = ["build/flow/results/asap7/ste/eco/6_final.odb",
           "build/flow/results/asap7/ste/base/1_2_yosys.v"]

[[fault]]
name    = "lockup_latch_missing"
build   = "python3 tests/cases/make_bad_db.py --case lockup_removed --db build/flow/results/asap7/ste/eco/6_final.odb --out build/flow/results/asap7/ste/eco/6_final.odb"
command = "make final-check"
says    = "no lockup latch between"
needs   = ["build/flow/results/asap7/ste/eco/6_final.odb",
           "build/flow/results/asap7/ste/base/1_2_yosys.v"]

[[fault]]
name    = "chain_on_synchronizer"
build   = "python3 tests/cases/make_bad_db.py --case sync_end --db build/flow/results/asap7/ste/eco/6_final.odb --out build/flow/results/asap7/ste/eco/6_final.odb"
command = "make final-check"
says    = "ends on the synchronizer first stage"
needs   = ["build/flow/results/asap7/ste/eco/6_final.odb",
           "build/flow/results/asap7/ste/base/1_2_yosys.v"]

# The pattern file is written by the own checks, which run beside sign-off,
# so it exists only once make signoff has ended.
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/cases/make_bad_db.py --case chain_break --db build/flow/results/asap7/ste/eco/6_final.odb --out build/flow/results/asap7/ste/eco/6_final.odb"
command = "make scan-replay"
says    = "ScanStructures do not match the netlist"
needs   = ["build/flow/results/asap7/ste/eco/6_final.odb", "build/stil/ste_scan.stil"]
release = true

[[fault]]
name    = "macro_stuck_bit"
patch   = "tests/faults/macro_stuck_bit.patch"
command = "make mbist-replay"
says    = "failing macros (1 of 12): u_engine.u_order_store[2].u_sram.u_macro"
needs   = ["build/flow/results/asap7/ste/eco/6_final.v"]

[[fault]]
name    = "svf_wrong_code"
patch   = "tests/faults/svf_wrong_code.patch"
command = "make mbist-replay"
says    = "MISMATCH"
needs   = ["build/flow/results/asap7/ste/eco/6_final.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The MBIST run draws more than the sustained cascade (run R04: 48.19 mW
# against 47.75 mW; run R14, on the ste1024 layout: 58.73 mW against
# 57.52 mW, make power-compare), so it is the workload.
[power]
workload = "test=mbist"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
