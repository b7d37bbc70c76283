Run 1: comparators per port
===========================

The first synthesis of the whole RTL at full size, with two comparators per
port, gave 44,448 standard cells (56 of them buffers) and 11 macros, with
10,593 flops: 3,796 on mclk, 4,479 on cclk and 2,318 on fclk. The planned
size is about 50,000 cells, so the other values of ``COMPARATORS`` were
synthesized from one snapshot of the RTL, with the same script and
libraries.

=============  ===========  ===============  ==========================
COMPARATORS    cells        cell area um2    flops (mclk, cclk, fclk)
=============  ===========  ===============  ==========================
1              37,580       n/a              n/a
2              44,705       6,633            3,796, 4,479, 2,318
3              52,698       7,743            4,193, 5,089, 2,623
4              59,918       n/a              n/a
=============  ===========  ===============  ==========================

Three comparators come nearest 50,000, so the package sets ``COMPARATORS``
to 3. The trace path does not depend on the value and still sustains four
records per cycle.

The synthesis of the committed RTL at three comparators then gave 53,412
cells, 7,743 um2 of cell area, 11,905 flops (4,193, 5,089, 2,623), an SLVT
share of 3.4%, and was proved equivalent to the RTL in 18 s. Its own timing
estimate, with ideal clocks and before any layout repair, missed mclk by
37 ps; the quick report without buffering gave -109 ps (mclk), -52 ps
(cclk) and -32 ps (fclk). The worst paths run through the compressor
queues and from the comparator select registers to ``record_valid``.

Not run here: timing with wires, which starts at placement (run 2).
