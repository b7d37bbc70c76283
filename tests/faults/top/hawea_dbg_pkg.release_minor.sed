# the release field left at release 2.3's number
# run: +test=freeze_cases
# expect: CONFIG after the full reset: RELEASE_MINOR
s/^  localparam logic \[7:0\] RELEASE_MINOR = 8'h04;$/  localparam logic [7:0] RELEASE_MINOR = 8'h03;/
