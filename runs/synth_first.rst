First synthesis of the full RTL
===============================

The first synthesis of the whole design ran on commit ``fb45ff1``, the first
one with every unit of ``ccd`` below ``rtl/ccd.sv``. It used the SS Liberty of
all three threshold flavours, RVT first, with registers kept by name and
polarity.

==========================  ==============  ==============
Figure                      Plan            Synthesis
==========================  ==============  ==============
Cells                       63,000          76,433
Registers                                   24,857
Standard cell area          11,000 um2      12,490 um2
SRAM area                   5,243 um2       5,243 um2
Clock gates                                 140
SLVT share                  at most 32%     4.1%
LVT share                                   8.3%
==========================  ==============  ==============

Synthesis estimated that dec_clk (689.655 ps) is met by 2 ps with its model
of the layout. Its own timing with ideal clocks and wires by fanout, before
any repair, read -185 ps.

Registers make up a third of the cells. The 64 lanes hold 15,752 named
registers and clock gates (about 246 registers a lane), the record load and
store chains 1,666 each, the combiner 1,118 and the rotators 896 each. Half
of the 9,900 ``AO32x1`` cells hold register values while their enables are
low, since the library has no flop with an enable pin.

The cell count is 21% over the plan and the area 14% over it. With the scan
flops (0.073 um2 more each) the die for 62% starting utilization grows from
the planned 240 x 110 um to about 268 x 122 um.
