# Registers of release 1.0 whose next state the release counter patch changes
# The answer data registers take the read value of the new addresses in bits 15:0 of each die's
# answer (die A's bits are 0 to 15, die B's 32 to 47). Bits 31:16 still read zero at those addresses,
# so their cones stay. The counters themselves are new registers and are found by name.
u_config\.answer_data_q\[([0-9]|1[0-5]|3[2-9]|4[0-7])\]\$_DFFE_PP_
