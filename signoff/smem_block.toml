# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# SEVEN-LAYER TECHNOLOGY
# The flow derives these files from the installed platform without M8, M9 and
# their vias, so the reduced stack is what sign-off judges.
[platform]
lef = ["build/tech/asap7_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/tech/rcx_patterns.rules"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata"]
reason = "the APB slave starts an access in its setup phase on psel and registers every response, so penable adds nothing; only MODE and CLEAR take write data, in bits 1 and 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack", "u_regs.abandon", "u_regs.abandon_ack"]
reason = "levels of the four-phase register handshake and of the handshake that an APB reset starts, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_index", "u_regs.request_write", "u_regs.request_data"]
reason = "written by the APB side only when it starts a request, which waits until the acknowledge of the last request, the APB reset's abandon and its answer have all fallen, so they are held from before the request rises until the core can read none of them; the core reads them only while the synchronized request is high or while it holds a MODE write, which it drops when it sees an APB reset"

# In shift mode the pclk registers take scan_en as a constant at their
# scan-enable pins, while the crossing search holds it low elsewhere.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_regs.request_index", "u_regs.request_write", "u_regs.request_data"]
reason = "in shift mode the request fields and the request itself shift along chain 16, so no functional handshake qualifies them there; the functional mode checks them as qualified data"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_data"]
to = ["u_regs.read_data"]
reason = "loaded by the core only when it takes a request, at the edge at which it raises the acknowledge for a read or before it raises it for a MODE write, and held until the next request, which cannot start before this acknowledge has fallen on the APB side; the APB side captures it only on the synchronized acknowledge of its own request, since no request starts while an abandoned handshake can still answer"
