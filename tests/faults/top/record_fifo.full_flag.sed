# write ready without the full flag, so that a writer that runs while mclk is stopped overwrites
# entries that the reader has not taken and counts nothing in LOST
# run: +test=record_fifo
# expect: 65 records with mclk stopped: LOST of compressor 1
s/^  assign write_ready = ~full & ~write_isolated & ~write_clear;$/  assign write_ready = ~write_isolated \& ~write_clear;/
