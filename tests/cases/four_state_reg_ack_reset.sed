# file: rtl/lpm_regs.sv
# expect: reg_ack is x
# listed miss: in the RTL the case default of the port state takes an unknown state to idle and clears reg_ack; a netlist synthesized from this change shows reg_ack unknown after reset
/^    if (ctl_reset) begin$/,/^    end else begin$/{
  /^      reg_ack <= 1'b0;$/d
}
