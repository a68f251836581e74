# READ WORD OF THE BIST COLLARS
# A collar drives background ^ polarity on its SRAM's data pins, and the
# synthesized base forms it for each group of memories in two XOR gates, one for
# the even bits and one for the odd (the word-alternating background), each with
# access_polarity on pin A. In release 1.6 a read drives the complement, so pin
# A of those gates takes access_polarity ^ access_read, from one spare XOR for
# each group. The other loads of access_polarity (the compare pipeline's next
# state and the scan chain) keep it.

# SPARES
# access_read[1] also runs 430 um west to the group's enables. That load slowed
# its flip-flop to 0.99 ns at slow and left the read word 0.14 ns of setup to
# u_pat_exp's data pins, so a spare buffer beside the new XOR takes the two far
# enables, which keep over 3 ns.
spare read_word_0 sg13g2_xor2_1 _12204_
spare read_word_1 sg13g2_xor2_1 _11551_
spare read_far_1  sg13g2_buf_4  _11551_

# GROUP 0
connect read_word_0/A {u_mbist.access_polarity[0]$_DFFE_PP_/Q}
connect read_word_0/B {u_mbist.access_read[0]$_DFF_PP0_/Q}
connect _12204_/A read_word_0/X
connect _12208_/A read_word_0/X

# GROUP 1
connect read_word_1/A {u_mbist.access_polarity[1]$_DFFE_PP_/Q}
connect read_word_1/B {u_mbist.access_read[1]$_DFF_PP0_/Q}
connect _11551_/A read_word_1/X
connect _11558_/A read_word_1/X
connect read_far_1/A {u_mbist.access_read[1]$_DFF_PP0_/Q}
connect _11532_/B read_far_1/X
connect _11534_/B read_far_1/X
