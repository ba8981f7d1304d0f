# Move one SRAM a column pitch of 0.96 um east
s/^\( *- u_elastic\.u_sram_3\.u_macro fakeregfile_64x64 + FIXED ( \)99312 /\1100272 /
