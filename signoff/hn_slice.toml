include = ["signoff/hn_slice.limits.toml", "signoff/hn_slice.$stepping.toml", "signoff/hn_slice.views-$views.toml", "signoff/hn_slice.bumps.toml"]
name = "hn_slice-$stepping"

[vars]
stepping = "a0"
views = "built"

[[mode]]
name = "func"
sdc = ["constraints/hn_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_slice/shift.sdc"]

# scan ports carry no functional data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

[[coverage.exclude]]
module = "hn_filter"
text = ["if (parity_error[group]) begin"]
reason = "a way fails its parity check only when a macro bit has flipped, which no input at the ports can cause"

[[coverage.exclude]]
module = "hn_regs"
text = ["if (log_count != 16'hFFFF) begin"]
reason = "the parity error count advances only on a filter parity error, which no input at the ports can cause"

# register port and resets between clk and mgmt_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.meta", "u_main_reset.rst_sync_n", "u_crossing_mgmt_reset.meta", "u_crossing_mgmt_reset.rst_sync_n"]
reason = "the main reset is asserted at its pin and released through two-stage reset synchronizers, in clk for the main domain and in mgmt_clk for the management half of the register crossing"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.meta", "u_mgmt_reset.rst_sync_n", "u_crossing_mgmt_reset.meta", "u_crossing_mgmt_reset.rst_sync_n"]
reason = "the management reset is asserted at its pin and released through two-stage reset synchronizers in mgmt_clk, one for the register port and one for the management half of the register crossing"

[[crossing]]
scheme = "reset"
from = ["u_crossing_mgmt_reset.rst_sync_n"]
to = ["u_crossing_main_reset.meta", "u_crossing_main_reset.rst_sync_n"]
reason = "the crossing's management reset reaches its main half through a two-stage reset synchronizer in clk, so that the main half leaves reset after the management half and never sees a request toggle from before the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.request_toggle"]
to = ["u_reg_crossing.u_request_sync.meta"]
reason = "the request toggle of a register access passes a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.acknowledge_toggle"]
to = ["u_reg_crossing.u_acknowledge_sync.meta"]
reason = "the acknowledge toggle of a register access passes a two-stage synchronizer into mgmt_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.access_write", "u_reg_crossing.access_addr", "u_reg_crossing.access_wdata"]
to = ["u_reg_crossing.done_rdata", "u_reg_crossing.done_err", "u_regs.error", "u_regs.node_id", "u_regs.mem_node_id", "u_regs.u_config_gate.u_icg.ENA"]
reason = "direction, word and write data are held from the request toggle until the acknowledge returns, and the main half uses them only while access, which follows from the synchronized request toggle, is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.done_rdata", "u_reg_crossing.done_err"]
to = ["u_regs_port.reg_rdata", "u_regs_port.reg_err"]
reason = "the result is held in clk from the acknowledge toggle until the next access, which the port starts only after the acknowledge has been seen. The port takes it into reg_rdata and reg_err on done, which follows from the synchronized acknowledge toggle"

# flit fields that the slice ignores or drives as constants
[[allow]]
what = "unread_input"
names = ["chi_req_in_flit[4]", "chi_req_in_flit[5]", "chi_req_in_flit[6]", "chi_req_in_flit[7]", "chi_req_in_flit[8]", "chi_req_in_flit[9]", "chi_req_in_flit[10]"]
reason = "the slice is the target of every request it receives, so it ignores the request's TgtID"

[[allow]]
what = "unread_input"
names = ["chi_req_in_flit[30]", "chi_req_in_flit[31]", "chi_req_in_flit[32]", "chi_req_in_flit[33]", "chi_req_in_flit[34]", "chi_req_in_flit[35]", "chi_req_in_flit[36]"]
reason = "the slice ignores the request's ReturnNID, which only a ReadNoSnp to memory uses"

[[allow]]
what = "unread_input"
names = ["chi_req_in_flit[37]", "chi_req_in_flit[38]", "chi_req_in_flit[39]", "chi_req_in_flit[40]", "chi_req_in_flit[41]", "chi_req_in_flit[42]", "chi_req_in_flit[43]", "chi_req_in_flit[44]", "chi_req_in_flit[45]", "chi_req_in_flit[46]", "chi_req_in_flit[47]", "chi_req_in_flit[48]"]
reason = "the slice ignores the request's ReturnTxnID, which only a ReadNoSnp to memory uses"

[[allow]]
what = "unread_input"
names = ["chi_req_in_flit[59]", "chi_req_in_flit[60]", "chi_req_in_flit[61]", "chi_req_in_flit[62]", "chi_req_in_flit[63]", "chi_req_in_flit[64]"]
reason = "the slice tracks whole lines, so it ignores Addr[5:0], the byte offset of the request's address"

[[allow]]
what = "unread_input"
names = ["chi_req_in_flit[108]", "chi_req_in_flit[109]", "chi_req_in_flit[110]", "chi_req_in_flit[111]"]
reason = "the slice ignores the request's PCrdType, since a credited request uses a grant of its own class in the bank of its address"

[[allow]]
what = "unread_input"
names = ["chi_req_in_flit[120]", "chi_req_in_flit[121]", "chi_req_in_flit[122]", "chi_req_in_flit[123]", "chi_req_in_flit[124]", "chi_req_in_flit[125]", "chi_req_in_flit[126]", "chi_req_in_flit[127]"]
reason = "bits 127:120 of the request flit are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[0]", "chi_rsp_in_flit[1]", "chi_rsp_in_flit[2]", "chi_rsp_in_flit[3]"]
reason = "the slice ignores the response's QoS"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[4]", "chi_rsp_in_flit[5]", "chi_rsp_in_flit[6]", "chi_rsp_in_flit[7]", "chi_rsp_in_flit[8]", "chi_rsp_in_flit[9]", "chi_rsp_in_flit[10]"]
reason = "the slice is the target of every response it receives, so it ignores the response's TgtID"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[11]", "chi_rsp_in_flit[12]", "chi_rsp_in_flit[13]", "chi_rsp_in_flit[14]", "chi_rsp_in_flit[15]", "chi_rsp_in_flit[16]", "chi_rsp_in_flit[17]"]
reason = "a response is matched to its entry by the slice tag in its TxnID alone, so the slice ignores its SrcID"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[35]", "chi_rsp_in_flit[36]"]
reason = "the slice ignores the response's RespErr"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[40]", "chi_rsp_in_flit[41]", "chi_rsp_in_flit[42]"]
reason = "the slice ignores the response's FwdState, since the filter records the state that the requester is granted"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[43]", "chi_rsp_in_flit[44]", "chi_rsp_in_flit[45]", "chi_rsp_in_flit[46]", "chi_rsp_in_flit[47]", "chi_rsp_in_flit[48]", "chi_rsp_in_flit[49]", "chi_rsp_in_flit[50]", "chi_rsp_in_flit[51]", "chi_rsp_in_flit[52]", "chi_rsp_in_flit[53]", "chi_rsp_in_flit[54]"]
reason = "the slice ignores the response's DBID, since every response names its entry in its TxnID"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[55]", "chi_rsp_in_flit[56]", "chi_rsp_in_flit[57]", "chi_rsp_in_flit[58]"]
reason = "the slice ignores the response's PCrdType"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[59]"]
reason = "the slice ignores the response's TraceTag"

[[allow]]
what = "unread_input"
names = ["chi_rsp_in_flit[60]", "chi_rsp_in_flit[61]", "chi_rsp_in_flit[62]", "chi_rsp_in_flit[63]"]
reason = "bits 63:60 of the response flit are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[27]", "chi_req_out_flit[28]", "chi_req_out_flit[29]"]
reason = "TxnID[11:9] of the ReadNoSnp is zero, the top of its slice tag"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[49]", "chi_req_out_flit[50]", "chi_req_out_flit[51]", "chi_req_out_flit[52]", "chi_req_out_flit[53]", "chi_req_out_flit[54]", "chi_req_out_flit[55]"]
reason = "the slice sends only ReadNoSnp on its outbound request channel, so the Opcode is always 0x04"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[56]", "chi_req_out_flit[57]", "chi_req_out_flit[58]"]
reason = "every ReadNoSnp reads a whole line, so its Size is always 3'b110"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[59]", "chi_req_out_flit[60]", "chi_req_out_flit[61]", "chi_req_out_flit[62]", "chi_req_out_flit[63]", "chi_req_out_flit[64]"]
reason = "every ReadNoSnp reads a whole line, so Addr[5:0] is always zero"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[104]"]
reason = "the ReadNoSnp's LikelyShared is always 0"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[105]"]
reason = "the ReadNoSnp's AllowRetry is always 0"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[106]", "chi_req_out_flit[107]"]
reason = "the ReadNoSnp's Order is always 0"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[108]", "chi_req_out_flit[109]", "chi_req_out_flit[110]", "chi_req_out_flit[111]"]
reason = "the ReadNoSnp's PCrdType is always 0"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[116]"]
reason = "the ReadNoSnp's SnpAttr is always 0"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[117]"]
reason = "the ReadNoSnp's Excl is always 0"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[118]"]
reason = "the ReadNoSnp's ExpCompAck is always 0, since the requester's CompAck goes to the slice"

[[allow]]
what = "constant_output"
names = ["chi_req_out_flit[120]", "chi_req_out_flit[121]", "chi_req_out_flit[122]", "chi_req_out_flit[123]", "chi_req_out_flit[124]", "chi_req_out_flit[125]", "chi_req_out_flit[126]", "chi_req_out_flit[127]"]
reason = "bits 127:120 of the request flit are reserved and driven as zero"

[[allow]]
what = "constant_output"
names = ["chi_snp_out_flit[9]", "chi_snp_out_flit[10]"]
reason = "a snoop's TgtID is a core pair's node ID, so TgtID[6:5] is always zero"

[[allow]]
what = "constant_output"
names = ["chi_snp_out_flit[27]", "chi_snp_out_flit[28]", "chi_snp_out_flit[29]"]
reason = "TxnID[11:9] of a snoop is zero, the top of its slice tag"

[[allow]]
what = "constant_output"
names = ["chi_snp_out_flit[94]"]
reason = "the slice moves no data, so its snoops never set RetToSrc"

[[allow]]
what = "constant_output"
names = ["chi_rsp_out_flit[35]", "chi_rsp_out_flit[36]"]
reason = "the slice reports no errors on its completions, so RespErr is always 0"

[[allow]]
what = "constant_output"
names = ["chi_rsp_out_flit[37]", "chi_rsp_out_flit[38]", "chi_rsp_out_flit[39]"]
reason = "the slice's completions carry Resp 0"

[[allow]]
what = "constant_output"
names = ["chi_rsp_out_flit[40]", "chi_rsp_out_flit[41]", "chi_rsp_out_flit[42]"]
reason = "the slice's completions carry FwdState 0"

[[allow]]
what = "constant_output"
names = ["chi_rsp_out_flit[52]", "chi_rsp_out_flit[53]", "chi_rsp_out_flit[54]"]
reason = "DBID[11:9] of a completion is zero, the top of its slice tag"

[[allow]]
what = "constant_output"
names = ["chi_rsp_out_flit[58]"]
reason = "PCrdType[3] is always zero, since the slice's PCrdType is {1'b0, class, bank}"

[[allow]]
what = "constant_output"
names = ["chi_rsp_out_flit[60]", "chi_rsp_out_flit[61]", "chi_rsp_out_flit[62]", "chi_rsp_out_flit[63]"]
reason = "bits 63:60 of the response flit are reserved and driven as zero"
