# issues a write from its handshakes instead of the held flags, so that the response, the readies
# and the next write each come one axi_clk cycle sooner
s/^  assign write_issue = aw_held & w_held & ~write_issued;$/  assign write_issue = (aw_held | aw_handshake) \& (w_held | w_handshake) \& ~write_issued;/
