# MODES
[[mode]]
name = "func"
sdc = ["constraints/dunnart_cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dunnart_cre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dunnart_cre_capture.sdc"]

# PORTS IN TEST MODES
# In shift every register runs on scan_clk, and in capture the APB domain does, so these
# ports keep their functional budgets there, counted from scan_clk.
[[timing.port]]
name = ["chi_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["trace_valid", "trace_data*"]
modes = ["shift"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["trace_ready"]
modes = ["shift"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# The tester changes scan_en around a capture as it does in shift, and the scan outputs
# follow it through their gates, so capture keeps the scan pins' 4.0 ns on scan_clk for them.
[[timing.port]]
name = ["scan_en", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[power.macro_mw]
fakeregfile_32x46 = 2.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops, stitches the chains after global placement and gates each scan output with scan_en"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_gray_q*", "u_ingest.read_gray_q*"]
reason = "FIFO pointers in Gray code, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.arm", "u_ingest.write_active_q"]
reason = "arm level into the trace domain and the write activity flag back to the mesh domain. Synthesis names the arm register after its output, u_regs.arm"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.acknowledge_q"]
reason = "four-phase APB handshake, each level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*", "u_regs.response_*"]
reason = "APB address, data and response held stable from the request until the acknowledge"

[[crossing]]
scheme = "reset"
from = ["mesh_rst_n", "trace_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain that they reach"

[[crossing]]
scheme = "other"
from = ["mesh_rst_n", "trace_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives the resets directly and changes them only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_*.capture_q*"]
reason = "capture request retimed on the falling scan_clk edge and synchronized to each PLL clock"

[[crossing]]
scheme = "static"
from = ["test_capture_sel"]
reason = "set by the tester before a capture pattern and held through it"

# TEST-MODE BENCH
# Shift and capture at RTL through the ports: every domain on scan_clk, the reset bypasses,
# two capture pulses in one domain only, and the receive link taken down with its credits.
[[extra_bench]]
top = "cre_test_mode_tb"
files = ["sim/fakeregfile_64x64.v", "sim/fakeregfile_32x46.v", "sim/fakeram7_64x256.v",
         "sim/fakeram_256x64.v", "tests/cre_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]
timescale = "1ns/1ps"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "cre_drain"
text = ["if (rd_resp_valid) begin"]
reason = "the shadow registers drn_rd_resp_valid from the accepted read, so the word always arrives in the first WAIT_WORD cycle and the state never waits"

[[coverage.exclude]]
module = "cre_drain"
text = ["default: begin"]
reason = "the state register holds eleven of sixteen codes, reset enters DONE and every transition names a state, so no unused code is ever reached"

[[coverage.exclude]]
module = "cre_reconstructor"
text = ["if (find_ready) begin"]
reason = "the reconstructor is the only user of the shadow search and starts one only from IDLE, at least seven cycles after the previous find_done, by which time find_active_q and find_compare_q are both clear"

# STRUCTURE
# Flit fields that the engine never sends as anything but 0, and received fields that it does
# not use, stand as constant outputs and unread inputs in the netlist.
[[allow]]
what = "constant_output"
names = ["chi_txreq_flit[0]", "chi_txreq_flit[122]", "chi_txreq_flit[123]", "chi_txreq_flit[124]", "chi_txreq_flit[125]", "chi_txreq_flit[126]", "chi_txreq_flit[127]", "chi_txreq_flit[128]", "chi_txreq_flit[129]", "chi_txreq_flit[130]", "chi_txreq_flit[133]", "chi_txreq_flit[134]", "chi_txreq_flit[135]", "chi_txreq_flit[1]", "chi_txreq_flit[23]", "chi_txreq_flit[24]", "chi_txreq_flit[25]", "chi_txreq_flit[26]", "chi_txreq_flit[27]", "chi_txreq_flit[28]", "chi_txreq_flit[29]", "chi_txreq_flit[2]", "chi_txreq_flit[30]", "chi_txreq_flit[31]", "chi_txreq_flit[32]", "chi_txreq_flit[33]", "chi_txreq_flit[34]", "chi_txreq_flit[35]", "chi_txreq_flit[36]", "chi_txreq_flit[37]", "chi_txreq_flit[38]", "chi_txreq_flit[39]", "chi_txreq_flit[3]", "chi_txreq_flit[40]", "chi_txreq_flit[41]", "chi_txreq_flit[42]", "chi_txreq_flit[43]", "chi_txreq_flit[44]", "chi_txreq_flit[45]", "chi_txreq_flit[46]", "chi_txreq_flit[47]", "chi_txreq_flit[48]", "chi_txreq_flit[49]", "chi_txreq_flit[60]", "chi_txreq_flit[61]", "chi_txreq_flit[62]", "chi_txreq_flit[63]", "chi_txreq_flit[64]", "chi_txreq_flit[65]"]
reason = "REQ fields that the engine always sends as 0 (doc/interface.rst, TXREQ flit): QoS, DoDWT, LPID, TagOp, TraceTag, ReturnNID, StashNIDValid and ReturnTxnID, which no replayed request uses, TxnID bits [11:5], because TxnIDs count only up to SB_ENTRIES, and Addr[5:0], because every request is to a whole 64-byte line"

[[allow]]
what = "constant_output"
names = ["chi_txrsp_flit[32]", "chi_txrsp_flit[33]", "chi_txrsp_flit[34]", "chi_txrsp_flit[35]", "chi_txrsp_flit[36]", "chi_txrsp_flit[40]", "chi_txrsp_flit[41]", "chi_txrsp_flit[42]", "chi_txrsp_flit[43]", "chi_txrsp_flit[44]", "chi_txrsp_flit[45]", "chi_txrsp_flit[46]", "chi_txrsp_flit[47]", "chi_txrsp_flit[48]", "chi_txrsp_flit[49]", "chi_txrsp_flit[50]", "chi_txrsp_flit[51]", "chi_txrsp_flit[52]", "chi_txrsp_flit[53]", "chi_txrsp_flit[54]", "chi_txrsp_flit[55]", "chi_txrsp_flit[56]", "chi_txrsp_flit[57]", "chi_txrsp_flit[58]", "chi_txrsp_flit[59]", "chi_txrsp_flit[60]", "chi_txrsp_flit[61]", "chi_txrsp_flit[62]", "chi_txrsp_flit[63]", "chi_txrsp_flit[64]"]
reason = "the engine sends only LCrdReturn, SnpResp and CompAck (opcodes 0 to 2) on TXRSP, with RespErr OK and no FwdState, CBusy, DBID, PCrdType, memory tag or trace tag (doc/interface.rst, RSP flit)"

[[allow]]
what = "constant_output"
names = ["chi_txdat_flit[30]", "chi_txdat_flit[31]", "chi_txdat_flit[32]", "chi_txdat_flit[33]", "chi_txdat_flit[34]", "chi_txdat_flit[35]", "chi_txdat_flit[36]", "chi_txdat_flit[39]", "chi_txdat_flit[40]", "chi_txdat_flit[41]", "chi_txdat_flit[42]", "chi_txdat_flit[46]", "chi_txdat_flit[47]", "chi_txdat_flit[48]", "chi_txdat_flit[49]", "chi_txdat_flit[50]", "chi_txdat_flit[51]", "chi_txdat_flit[52]", "chi_txdat_flit[53]", "chi_txdat_flit[54]", "chi_txdat_flit[55]", "chi_txdat_flit[56]", "chi_txdat_flit[57]", "chi_txdat_flit[58]", "chi_txdat_flit[59]", "chi_txdat_flit[60]", "chi_txdat_flit[61]", "chi_txdat_flit[62]", "chi_txdat_flit[63]", "chi_txdat_flit[64]", "chi_txdat_flit[67]", "chi_txdat_flit[69]", "chi_txdat_flit[70]", "chi_txdat_flit[71]", "chi_txdat_flit[72]", "chi_txdat_flit[73]", "chi_txdat_flit[74]", "chi_txdat_flit[75]", "chi_txdat_flit[76]", "chi_txdat_flit[77]", "chi_txdat_flit[78]", "chi_txdat_flit[79]", "chi_txdat_flit[80]", "chi_txdat_flit[81]"]
reason = "the engine sends only LCrdReturn, SnpRespData, CopyBackWrData and NonCopyBackWrData (opcodes 0 to 3) on TXDAT, with RespErr OK, the two beats of the 256-bit bus as DataID 0 and 2, and no HomeNID, DBID, DataSource, CBusy, memory tag or trace tag, which belong to data from a home node or are unused (doc/interface.rst, DAT flit)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word addressed and every writable field lies in bits [15:0], so PADDR[1:0], PSTRB[3:2] and PWDATA[31:16] are not read, and PPROT is ignored (doc/interface.rst, APB port)"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[0]", "chi_rxdat_flit[100]", "chi_rxdat_flit[101]", "chi_rxdat_flit[102]", "chi_rxdat_flit[103]", "chi_rxdat_flit[104]", "chi_rxdat_flit[105]", "chi_rxdat_flit[106]", "chi_rxdat_flit[107]", "chi_rxdat_flit[108]", "chi_rxdat_flit[109]", "chi_rxdat_flit[10]", "chi_rxdat_flit[110]", "chi_rxdat_flit[111]", "chi_rxdat_flit[112]", "chi_rxdat_flit[113]", "chi_rxdat_flit[11]", "chi_rxdat_flit[12]", "chi_rxdat_flit[13]", "chi_rxdat_flit[14]", "chi_rxdat_flit[15]", "chi_rxdat_flit[16]", "chi_rxdat_flit[17]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[41]", "chi_rxdat_flit[42]", "chi_rxdat_flit[43]", "chi_rxdat_flit[44]", "chi_rxdat_flit[46]", "chi_rxdat_flit[47]", "chi_rxdat_flit[48]", "chi_rxdat_flit[49]", "chi_rxdat_flit[4]", "chi_rxdat_flit[50]", "chi_rxdat_flit[51]", "chi_rxdat_flit[52]", "chi_rxdat_flit[5]", "chi_rxdat_flit[65]", "chi_rxdat_flit[66]", "chi_rxdat_flit[67]", "chi_rxdat_flit[69]", "chi_rxdat_flit[6]", "chi_rxdat_flit[70]", "chi_rxdat_flit[71]", "chi_rxdat_flit[72]", "chi_rxdat_flit[73]", "chi_rxdat_flit[74]", "chi_rxdat_flit[75]", "chi_rxdat_flit[76]", "chi_rxdat_flit[77]", "chi_rxdat_flit[78]", "chi_rxdat_flit[79]", "chi_rxdat_flit[7]", "chi_rxdat_flit[80]", "chi_rxdat_flit[81]", "chi_rxdat_flit[82]", "chi_rxdat_flit[83]", "chi_rxdat_flit[84]", "chi_rxdat_flit[85]", "chi_rxdat_flit[86]", "chi_rxdat_flit[87]", "chi_rxdat_flit[88]", "chi_rxdat_flit[89]", "chi_rxdat_flit[8]", "chi_rxdat_flit[90]", "chi_rxdat_flit[91]", "chi_rxdat_flit[92]", "chi_rxdat_flit[93]", "chi_rxdat_flit[94]", "chi_rxdat_flit[95]", "chi_rxdat_flit[96]", "chi_rxdat_flit[97]", "chi_rxdat_flit[98]", "chi_rxdat_flit[99]", "chi_rxdat_flit[9]"]
reason = "fields of received data that the interface marks as ignored: QoS, BE (reads return whole lines), TgtID (the mesh stop delivers only this node's flits), SrcID (CompAck goes to HomeNID), RespErr, Resp bits [1:0] (the final state comes from the log and only the PassDirty bit is used), DataSource, CBusy, CCID, DataID bit 0 (beats arrive as DataID 0 and 2), memory tags and TraceTag"

[[allow]]
what = "unread_input"
names = ["chi_rxrsp_flit[0]", "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]", "chi_rxrsp_flit[35]", "chi_rxrsp_flit[36]", "chi_rxrsp_flit[37]", "chi_rxrsp_flit[38]", "chi_rxrsp_flit[39]", "chi_rxrsp_flit[3]", "chi_rxrsp_flit[40]", "chi_rxrsp_flit[41]", "chi_rxrsp_flit[42]", "chi_rxrsp_flit[43]", "chi_rxrsp_flit[44]", "chi_rxrsp_flit[45]", "chi_rxrsp_flit[62]", "chi_rxrsp_flit[63]", "chi_rxrsp_flit[64]"]
reason = "fields of received responses that the interface marks as ignored: QoS, RespErr, Resp, FwdState, CBusy, TagOp and TraceTag"

[[allow]]
what = "unread_input"
names = ["chi_rxsnp_flit[100]", "chi_rxsnp_flit[101]", "chi_rxsnp_flit[102]", "chi_rxsnp_flit[103]", "chi_rxsnp_flit[104]", "chi_rxsnp_flit[105]", "chi_rxsnp_flit[106]", "chi_rxsnp_flit[23]", "chi_rxsnp_flit[24]", "chi_rxsnp_flit[25]", "chi_rxsnp_flit[26]", "chi_rxsnp_flit[27]", "chi_rxsnp_flit[28]", "chi_rxsnp_flit[29]", "chi_rxsnp_flit[30]", "chi_rxsnp_flit[31]", "chi_rxsnp_flit[32]", "chi_rxsnp_flit[33]", "chi_rxsnp_flit[34]", "chi_rxsnp_flit[35]", "chi_rxsnp_flit[36]", "chi_rxsnp_flit[37]", "chi_rxsnp_flit[38]", "chi_rxsnp_flit[39]", "chi_rxsnp_flit[40]", "chi_rxsnp_flit[41]", "chi_rxsnp_flit[47]", "chi_rxsnp_flit[92]", "chi_rxsnp_flit[93]", "chi_rxsnp_flit[94]", "chi_rxsnp_flit[95]", "chi_rxsnp_flit[96]", "chi_rxsnp_flit[97]", "chi_rxsnp_flit[98]", "chi_rxsnp_flit[99]"]
reason = "fields of received snoops that the engine does not use: MPAM, FwdNID and FwdTxnID (forwarding snoops are answered without forwarding), address bit 3 (snoops are matched by line, and only address bits [5:4] are returned), NS, DoNotGoToSD, RetToSrc and TraceTag"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flitpend", "chi_rxrsp_flitpend", "chi_rxsnp_flitpend"]
reason = "FLITPEND is an early hint for clock wake-up, and the receivers take every flit on FLITV with their clocks running"

