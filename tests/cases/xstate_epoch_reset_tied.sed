# Reset pin of one microwave command flop tied high
/^ *sg13g2_[a-z0-9_]* \\u_mw_link\.mw_cmd_epoch\[2\]\$_DFFE_PN0P_ /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
