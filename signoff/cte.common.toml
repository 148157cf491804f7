# ===========================================================================
# cte.common.toml  Sign-off settings shared by every release and grade
# ===========================================================================

# Macros, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched after placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_trig_core"]
reason = "lockup latch between the trig_clk and core_clk parts of scan chain 7"

[[allow]]
what = "unread_input"
names = [
  "lane0_msg[0]", "lane0_msg[64]", "lane0_msg[65]", "lane0_msg[66]", "lane0_msg[67]", "lane0_msg[68]",
  "lane0_msg[69]", "lane0_msg[70]", "lane0_msg[71]", "lane0_msg[72]", "lane0_msg[73]", "lane0_msg[74]",
  "lane0_msg[75]", "lane0_msg[76]", "lane0_msg[77]", "lane0_msg[78]", "lane0_msg[79]", "lane0_msg[93]",
  "lane0_msg[94]", "lane0_msg[95]", "lane1_msg[0]", "lane1_msg[50]", "lane1_msg[51]", "lane1_msg[52]",
  "lane1_msg[53]", "lane1_msg[54]", "lane1_msg[55]", "lane1_msg[56]", "lane1_msg[57]", "lane1_msg[58]",
  "lane1_msg[59]", "lane1_msg[60]", "lane1_msg[61]", "lane1_msg[62]", "lane1_msg[63]", "lane1_msg[64]",
  "lane1_msg[65]", "lane1_msg[66]", "lane1_msg[67]", "lane1_msg[68]", "lane1_msg[69]", "lane1_msg[70]",
  "lane1_msg[71]", "lane1_msg[72]", "lane1_msg[73]", "lane1_msg[74]", "lane1_msg[75]", "lane1_msg[76]",
  "lane1_msg[77]", "lane1_msg[78]", "lane1_msg[79]", "lane1_msg[93]", "lane1_msg[94]", "lane1_msg[95]",
  "lane2_msg[0]", "lane2_msg[50]", "lane2_msg[51]", "lane2_msg[52]", "lane2_msg[53]", "lane2_msg[54]",
  "lane2_msg[55]", "lane2_msg[56]", "lane2_msg[57]", "lane2_msg[58]", "lane2_msg[59]", "lane2_msg[60]",
  "lane2_msg[61]", "lane2_msg[62]", "lane2_msg[63]", "lane2_msg[64]", "lane2_msg[65]", "lane2_msg[66]",
  "lane2_msg[67]", "lane2_msg[68]", "lane2_msg[69]", "lane2_msg[70]", "lane2_msg[71]", "lane2_msg[72]",
  "lane2_msg[73]", "lane2_msg[74]", "lane2_msg[75]", "lane2_msg[76]", "lane2_msg[77]", "lane2_msg[78]",
  "lane2_msg[79]", "lane2_msg[93]", "lane2_msg[94]", "lane2_msg[95]", "lane3_msg[0]", "lane3_msg[50]",
  "lane3_msg[51]", "lane3_msg[52]", "lane3_msg[53]", "lane3_msg[54]", "lane3_msg[55]", "lane3_msg[56]",
  "lane3_msg[57]", "lane3_msg[58]", "lane3_msg[59]", "lane3_msg[60]", "lane3_msg[61]", "lane3_msg[62]",
  "lane3_msg[63]", "lane3_msg[64]", "lane3_msg[65]", "lane3_msg[66]", "lane3_msg[67]", "lane3_msg[68]",
  "lane3_msg[69]", "lane3_msg[70]", "lane3_msg[71]", "lane3_msg[72]", "lane3_msg[73]", "lane3_msg[74]",
  "lane3_msg[75]", "lane3_msg[76]", "lane3_msg[77]", "lane3_msg[78]", "lane3_msg[79]", "lane3_msg[93]",
  "lane3_msg[94]", "lane3_msg[95]", "lane0_msg[80]", "lane1_msg[80]", "lane2_msg[80]", "lane3_msg[80]",
]
reason = "the reserved bit, timestamp bits outside [28:17] and the tag field of lanes 1 to 3 carry nothing the block uses"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_trig_domain.acknowledge", "u_trig_domain.request", "u_trig_domain.trig_in_held"]
reason = "four-phase request and acknowledge of each output line, and the registered backplane inputs, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trig_rst_n"]
to = ["u_trig_domain.u_trig_reset_sync.meta"]
reason = "asynchronous trigger reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ingress.u_reset_sync.meta"]
reason = "asynchronous core reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ingress.u_reset_sync.reset", "u_trig_domain.trig_live"]
reason = "each domain's synchronized reset enters the other domain through a reset synchronizer of its own"
