# expect: ahb_hrdata
s/^\(  localparam logic \[7:0\] RELEASE_MINOR = \)8'h02;$/\18'h03;/
