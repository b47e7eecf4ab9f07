=======================
Geldrop-DSE Plan Review
=======================

The implementation plan was reviewed against the requirements before design
work began, and again by a second reading of the plan. Each finding below
gives the failing case, its severity, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their
``+test`` argument. Whether each test or run exists and passes on the current
design is listed in the README.

1. Findings
===========

The findings are listed in this table.

===  ==========================================  ========  ================================  ==================================
No.  Failing case                                Severity  Fix                               Test or run
===  ==========================================  ========  ================================  ==================================
1    The lane reset was applied before the lane  serious   Lane clocks run with reset        Power-off four-state simulation
     clock ran. Registers reset synchronously,             asserted for 16 cycles, then      (``make power-off-proof``), lane  
     so they kept their power-up values and                reset is released, then the       flop unknown at power-up, lane
     passed unknowns when the clamps opened.               clamps open (interface 4.2).      outputs checked when clamps open.
2    A wake by timeout found no rules: the       serious   The pager loads the rule image    Bench ``power``: match, power down
     transition tables are lost with VDD_LANE,             into all lanes after power-up; a  by timeout, wake with a packet of
     and a packet at wake was scanned with                 rules-valid flag keeps flows off  the same match, report checked.
     unknown tables.                                       a lane until it is set.
3    Head-of-line blocking: a lane holds only    serious   Staging buffer 0 parks 64 beats   Bench ``workload``: 1,500-byte
     ``CIN_DEPTH`` beats, so one 1,500-byte                a lane; the stream waits only on  packets round-robin over four
     packet stopped the stream for about 4,100             a full ring.                      resident flows (``payload_mbps``).
     cycles.
4    The decoder spent four cycles on a          serious   Symbol class from per-length      Bench ``workload``: back-to-back
     three-byte match (0.75 byte a cycle).                 boundary registers; extra bits    length-3 matches and one dynamic
                                                           taken with the next code; token   block a packet.
                                                           queue ahead of the copy engine.
5    A new stream overwrote the old flow's       serious   The lane hands over its state     Bench ``pages``: new stream onto an
     page before the eviction had read it.                 beats first and holds window      occupied lane, then the old flow,
                                                           writes to beat k until beat k     with and without W back-pressure.
                                                           has been read.
6    Scan shift closed the clamps, because       serious   ``test_mode`` overrides the       Scan shift simulation through every
     the clamp enables come from scanned                   sequencer outputs after its       chain with the sequencer flops
     sequencer flops.                                      flops.                            loaded with zeros.
7    A core reset in mid-swap left open AXI4     serious   ``rst_n`` is also ARESETn of the  Bench ``pages``: core reset in a
     bursts and records that showed flows                  interconnect; all records are     swap, then both flows again.
     resident in cleared lanes.                            cleared before the stream is
                                                           accepted.
8    A swap through single-port staging needed   serious   Swap beats pass straight between  Bench ``swap`` (``swap_cycles``);
     about 2,064 cycles.                                   the AXI4 channels and the lane;   ``pages``: a prefetched swap whose
                                                           staging buffer 1 only holds       lane frees late.
                                                           prefetch or stalled evictions.
9    A quick wake saw a stale ``pwr_good`` and   moderate  The lanes count as off only once  Bench ``power``: regulator with a
     opened the clamps just before the supply              ``pwr_good`` is seen low; power-  scaled switching delay, waking in
     dropped.                                              up waits for its rising edge.     each cycle of it.
10   The root clock gates add insertion delay    moderate  The lane's Liberty view carries   Flat timing script over both levels
     between top and lane registers that the               its insertion delay; the top's    at SS and FF after the clock tree.
     60% port split does not cover.                        tree balances its link registers
                                                           to it.
11   The floorplan's widths added up to 602 um   minor     Die about 615 by 385 um, set      CI floorplan script.
     against a 600 um die.                                 from the placed lanes.
12   With ``tck`` stopped, ``trst_n`` could not  serious   The TAP state, instruction and    Bench ``tap``: ``trst_n`` pulsed
     reset the TAP, so BIST could start from               BIST control registers are        with ``tck`` stopped, then IDCODE
     power-up values under live traffic.                   cleared asynchronously by         and no BIST activity.
                                                           ``trst_n``.
13   A rule reload left flows in states of the   serious   Software loads drain the lanes    Bench ``rules``: reload during
     old image, including flows being scanned              first; a rule generation is       traffic, and a flow evicted under
     during the load.                                      saved with each page, and a flow  the old image and filled under the
                                                           under another generation          new.
                                                           restarts at state 0.
14   A back-reference before the start of a      serious   The decoder keeps a history       Bench ``streams``: new stream on a
     new stream copied the previous flow's                 length (saved in the state        used lane with a distance beyond
     window.                                               beats) and ends the stream with   its history (error 5).
                                                           error 5.
15   A loss of ``pwr_good`` during a page        serious   The pager completes issued write  Bench ``power``: ``pwr_good`` falls
     transfer left the AXI4 port in the middle             bursts with WSTRB 0, drops        mid-swap; bursts close, flow-lost
     of a burst and the lost pages resident.               outstanding read beats, and       reports, error 6 afterwards.
                                                           marks the flows lost.
16   A short core reset restarted the regulator  serious   After a core reset ``pwr_req``    Bench ``power``: core reset with
     handshake while ``pwr_good`` was still                stays low until ``pwr_good`` is   the lanes on.
     high, so the lanes stayed clamped or woke             seen low through a synchronizer
     on a false edge.                                      that reset does not clear.
17   A new stream's page carries window beats    moderate  The pager writes every window     Data-path unit test ``history``
     that it never wrote, which still hold the             byte at or past the history in    (``tb/unit/top``): short streams
     previous flow's bytes, so one flow's data             state beat 0 as zero, strobes     over long ones, with and without W
     reaches another flow's page in memory.                all ones (specification 4.1,      stalls, pages checked byte by
                                                           interface 6.3).                   byte. Every data-path unit test
                                                                                             checks each W beat, and the
                                                                                             bench's memory checks every
                                                                                             evicted page byte by byte.
===  ==========================================  ========  ================================  ==================================

2. Checked and found sound
==========================

The page layout (1,032 beats in a 36 KB stride, nine bursts inside 4 KB
boundaries, 72 MB for 2,048 flows), the window mapping that lets eviction run
one macro pair ahead of the fill, the 14,747 um2 of macros in a lane, the
next-state loop budget (about 472 of 888 ps) and the IR split were recomputed
and found sound.
