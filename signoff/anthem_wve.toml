include = "signoff/anthem_wve.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[timing.offset]]
name = ["u_clkgen.dfi_div$_SDFF_PP0_", "u_clkgen.fe_div$_SDFF_PP0_"]
reason = "the clock dividers are clocked at the root of clk_ck, since the divided trees start at their outputs; in shift mode scan_en reaches them as it reaches every scan flop, which makes them port registers about 300 ps ahead of the mean, and their shift-mode setup keeps over 700 ps of slack"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the clock is low"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the registers and counters are at most 16 bits wide, so the upper half of the read data is always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is selected by ahb_htrans[1] alone: NONSEQ and SEQ are served alike, IDLE and BUSY ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkgen.u_reset_sync.first", "u_sched.u_reset_sync.first"]
modes = ["func"]
reason = "the channel reset is asserted at any time and enters only two-flop synchronizers, of clk_fe in the clock generator and of clk_dfi in the scheduler"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.config_ack", "u_ahb.snapshot_req", "u_clkgen.rst_dfi"]
reason = "the configuration acknowledge and snapshot request toggles, and the channel's clk_dfi reset, into two-flop hclk synchronizers cleared by the AHB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.config_req", "u_ahb.snapshot_ack"]
gated_by = ["u_clkgen.rst_dfi"]
reason = "the configuration request and snapshot acknowledge toggles into two-flop clk_dfi synchronizers cleared by the channel's clk_dfi reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snapshot"]
to = ["u_ahb.shadow"]
reason = "the counter snapshot is held in clk_dfi from its request until the acknowledge, and hclk loads it only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.config_held"]
to = ["u_ahb.read_pass_limit", "u_ahb.retry_limit"]
reason = "the configuration word is held in hclk from its request until the acknowledge, and clk_dfi loads it only after the synchronized request toggle"
