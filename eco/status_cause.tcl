# HALT CAUSE IN STATUS
# STATUS[10] and STATUS[11] record whether the last halt came from fmt_fail or
# from the ring's CTRL.halt. Each bit is a flip-flop on the free-running clk_pg
# branch, reset by the gate controller's rst_n, that sets when a halt request
# from its source is taken (closing rises) and clears on an accepted START. The mailbox answer
# ORs each bit into its read data when STATUS is read.

# SPARES
# Name, cell and the base cell that the nearest free spare is taken for. The
# next state of closing comes from a size-1 NOR4 by the root gate, so its
# inverter is taken there, and the inverted term crosses to the halt logic.
spare not_halt_taken   sg13g2_inv_1     {u_clock_control.closing$_DFF_P_}
spare not_start        sg13g2_inv_1     {u_clock_control.fail_sample$_DFF_P_}
spare not_fail_rise    sg13g2_nand2_1   {u_clock_control.fail_sample$_DFF_P_}
spare not_halt_rise    sg13g2_nand2_1   {u_clock_control.fail_sample$_DFF_P_}
spare set_on_fail      sg13g2_nor2_1    {u_clock_control.fail_sample$_DFF_P_}
spare set_on_ring      sg13g2_nor2_1    {u_clock_control.fail_sample$_DFF_P_}
spare next_on_fail     sg13g2_a21o_1    {u_clock_control.fail_sample$_DFF_P_}
spare next_on_ring     sg13g2_a21o_1    {u_clock_control.fail_sample$_DFF_P_}
spare halted_on_fail   sg13g2_sdfrbpq_1 {u_clock_control.fail_sample$_DFF_P_}
spare halted_on_ring   sg13g2_sdfrbpq_1 {u_clock_control.fail_sample$_DFF_P_}
spare answer_bit10     sg13g2_a21o_1    {u_clock_control.mailbox_read_data[10]$_DFFE_PP0P_}
spare answer_bit11     sg13g2_a21o_1    {u_clock_control.mailbox_read_data[11]$_DFFE_PP0P_}

# SHARED TERMS
connect not_halt_taken/A   {u_clock_control.closing$_DFF_P_/D}   ;# halt_taken, closing's next state
connect not_start/A        {u_clock_control.start$_DFF_PP0_/D}    ;# start_accepted

# STATUS[10], HALTED ON FMT_FAIL
connect not_fail_rise/A        {u_clock_control.fail_sample$_DFF_P_/Q}
connect not_fail_rise/B        _15060_/Y                          ;# not fail_previous
connect set_on_fail/A          not_fail_rise/Y
connect set_on_fail/B          not_halt_taken/Y
connect next_on_fail/A1        halted_on_fail/Q
connect next_on_fail/A2        not_start/Y
connect next_on_fail/B1        set_on_fail/Y
connect halted_on_fail/D       next_on_fail/X
connect halted_on_fail/RESET_B {u_clock_control.halt_seen$_DFF_PP0_/RESET_B}
clock   halted_on_fail/CLK

# STATUS[11], HALTED ON CTRL.HALT
connect not_halt_rise/A        {u_clock_control.u_halt_sync.data_out$_DFF_P_/Q}
connect not_halt_rise/B        _15063_/Y                          ;# absorb window over, halt_seen low
connect set_on_ring/A          not_halt_rise/Y
connect set_on_ring/B          not_halt_taken/Y
connect next_on_ring/A1        halted_on_ring/Q
connect next_on_ring/A2        not_start/Y
connect next_on_ring/B1        set_on_ring/Y
connect halted_on_ring/D       next_on_ring/X
connect halted_on_ring/RESET_B {u_clock_control.halt_seen$_DFF_PP0_/RESET_B}
clock   halted_on_ring/CLK

# MAILBOX ANSWER
# _15096_ selects STATUS for a pending read, and _15121_ and _15123_ give the
# answer bits as they were, which now pass through the AND-OR gates.
connect answer_bit10/A1 _15096_/Y
connect answer_bit10/A2 halted_on_fail/Q
connect answer_bit10/B1 _15121_/Y
connect {u_clock_control.mailbox_read_data[10]$_DFFE_PP0P_/D} answer_bit10/X
connect answer_bit11/A1 _15096_/Y
connect answer_bit11/A2 halted_on_ring/Q
connect answer_bit11/B1 _15123_/Y
connect {u_clock_control.mailbox_read_data[11]$_DFFE_PP0P_/D} answer_bit11/X
