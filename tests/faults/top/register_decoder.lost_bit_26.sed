# mutant 13 of the sign-off at 1200 MHz: bit 26 of compressor 1's read data stuck at 0 in the cclk
# decoder (the only decoder with ten blocks, of which compressor 1 is the last), which only a LOST
# of 2^26 or more sets
# run: +test=lost_count
# expect: LOST of compressor 1 after the flood: read of 0x2100
s/^      reg_rdata = reg_rdata | (block_rdata\[i\] & {32{block_ack\[i\]}});$/      reg_rdata = reg_rdata | (block_rdata[i] \& {32{block_ack[i]}} \& ~(32'(BLOCKS == 10 \&\& i == 9) << 26));/
