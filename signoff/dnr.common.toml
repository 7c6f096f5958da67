[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"

[[coverage.exclude]]
module = "dnr_ola"
text = ["default: remainder = 2'd0;"]
reason = "the running remainder of a division by three never reaches 3, so the default item of mod3 is unreachable"

[[coverage.exclude]]
module = "dnr_pool"
text = ["else if (buffer == 6)", "if (buffer == 0)"]
reason = "branches of the schedule functions, which are called only with constant arguments at elaboration and which the coverage tool counts anyway"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, each holding the last clk flop's bit for half a cycle where a chain passes to hclk flops"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the register bank takes word accesses only, tells a transfer by htrans[1] alone, and has no register field above bit 19"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every access completes with OKAY, as the interface specification gives"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req"]
to = ["u_core.u_cfg.u_req_sync.stage1"]
reason = "configuration request, hclk to clk, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg.cfg_ack"]
to = ["u_regs.u_ack_sync.stage1"]
reason = "configuration acknowledge, clk to hclk, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_status.stat_req"]
to = ["u_regs.u_stat_sync.stage1"]
reason = "status request, clk to hclk, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stat_ack"]
to = ["u_core.u_status.u_ack_sync.stage1"]
reason = "status acknowledge, hclk to clk, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_req"]
to = ["u_mbist.u_req_sync.stage1"]
reason = "MBIST request, tck to clk, held until done returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done"]
to = ["u_tap.u_done_sync.stage1"]
reason = "MBIST done, clk to tck, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_*"]
to = ["u_core.u_cfg.pend_*"]
reason = "configuration snapshot, held in hclk registers from the request until the acknowledge and taken in clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_status.stat_*"]
to = ["u_regs.count_*", "u_regs.irq_status"]
reason = "status counters and their event flags, held in the clk snapshot from its load with the request until the acknowledge returns, the core reset included, and taken in hclk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_done", "u_mbist.pass", "u_lb*.bist_fail", "u_lb*.bist_fail_addr", "u_ps*.bist_fail", "u_ps*.bist_fail_addr"]
to = ["u_tap.held_result"]
reason = "MBIST result, held in clk registers once done is set and taken in tck behind the synchronized done"

[[crossing]]
scheme = "static"
from = ["u_regs.*"]
to = ["scan_out"]
reason = "an hclk flop at the end of a scan chain; scan_out is read in shift mode alone, where clk and hclk come from one tester clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1", "u_clk_reset.stage2"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through its synchronizer in clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "with test_mode low the reset bypass multiplexer passes the synchronizer's second stage alone; its glitch-free form keeps a consensus term through which rst_n still reaches the synchronous resets, though no change of rst_n can pass it"
