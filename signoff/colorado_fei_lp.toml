include = ["signoff/colorado_fei_lp.limits.toml", "signoff/power_sources.toml"]
design = "$source/design.json"
patience = 3

# layout is the derivative's routed folder, source the patched copy of the RTL and bench
# that make writes (lp/lp.mk), and release the colorado_fei layout that [frozen] starts from.
[vars]
layout = "build/lp/route"
source = "build/lp/src"
release = "build/route"
kit_update = "build/kit_update"

[files]
synth = "build/lp/synth/colorado_fei.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Updated kit, as for the kit-update database
# The rules already hold each corner's own spread (x 1.12 slow, x 0.88 fast) and the
# update's x 1.15 on Metal1 to Metal5, so sign-off scales them no further.
[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit_update/slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit_update/typ.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit_update/fast.rules"

# The derivative is a new implementation from synthesis on, so only what the chip sees
# of colorado_fei is kept.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "colorado_fei_lp is a drop-in for colorado_fei_eco: a new netlist and layout of release 1.0's function with clock gates added, on the updated kit, in the same outline with the same pins in the same order"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# Reset synchronizers, bypassed by scan_mode in the shift mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins reach the flops directly while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*request*"]
reason = "the register request crosses from cfg_clk into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "the core's acknowledge crosses from clk into cfg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.reg_rdata"]
reason = "the core holds its read data while its acknowledge is high, and reg_rdata loads only when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*held*"]
reason = "held address, write flag, write data and read data are stable while the synchronized request or acknowledge that qualifies them is high"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "injector"
text = ["end else if (dec_fail || dec_count != 4'd15) begin"]
reason = "a miscorrect pattern added to a corrected codeword is always 15 symbols from another codeword, so its check never sees a decoder failure or a count other than 15; forced disagreements are applied in control, not here"

[[coverage.exclude]]
module = "selector"
text = ["default: phase <= IDLE;"]
reason = "phase has six states in three bits, and no transition leads to the two unused codes"

[[coverage.exclude]]
module = "stream_in"
text = ["complete_desc_q <= in_start ? in_desc : desc_q;"]
reason = "a frame completes only on word 135, and a word with in_start is always word 0 of a frame, so the in_start arm is never taken"

[[allow]]
what = "unread_input"
names = ["in_desc[7]", "in_desc[16]", "in_desc[17]", "in_desc[18]", "in_desc[19]", "in_desc[20]", "in_desc[21]", "in_desc[22]", "in_desc[23]", "in_desc[24]", "in_desc[25]", "in_desc[26]", "in_desc[27]", "in_desc[28]", "in_desc[29]", "in_desc[30]", "in_desc[31]"]
reason = "reserved descriptor bits, which the interface says are ignored"
