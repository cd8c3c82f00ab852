part-3: the partition's side channels, and its first ECO round
================================================================

Before this run the route scripts of both levels ended in the same 38 lines,
and the final database came straight out of detailed routing. The tail is now
two procedures in ``flow/lib/common.tcl``, and a new ECO stage
(``flow/cqp_part/eco.tcl``) reads the routed database with its extracted wires
at the slow and fast corners and repairs whatever setup, hold, slew, load or
fanout miss is left. Run on the sources of part-2 (run part-2e), the ECO log
said ``eco: nothing left to repair``, and the final DEF, the netlist, the LEF
and the three Liberty views came out byte-identical to part-2. The GDS
geometry was identical and the SPEF differed only in the order of its name
map.

Global routing of part-2 had ended with 1,864 tracks over capacity on 707
gcell edges, 1,681 of them on Metal2 and 175 on Metal4, nearly all in the
31 um side channels beside the FIFO column (x below 36 um and above 727 um).
Detailed routing repaired them by detour. We counted the connections that
must pass each FIFO, traced through buffers, with ``make crossings-cqp_part``:

=========== =========== ====================================================
FIFO        Connections Largest groups (ends south / north)
=========== =========== ====================================================
0           157         32 write-data bits each of FIFOs 1, 2 and 3 from
                        their multiplexers next to the entry, 27 + 8 result
                        FIFO bits to the log match
1           143         32 bits each of FIFOs 2 and 3, 35 result bits, 9 bits
                        of each formatter of band A to the south band
2           111         32 bits of FIFO 3, 35 result bits, 18 formatter bits
3           101         50 result FIFO bits to the log match, 27 formatter
                        bits
=========== =========== ====================================================

These are what the floorplan asks for, since the entry feeds all four FIFOs
from the north band and the results and symbols leave from the south band. In
the global routes of part-2 no wire ran over a macro: at the middle of FIFO 0
all 198 vertical guides lay in the side channels, 77 on Metal2 and 121 on
Metal4, although about half of the macro's Metal4 is free. Each side channel
holds about 65 tracks per layer. The flat 65% Metal2 derate, chosen for the
room that the detailed router needs at the cells' pins, also applied in the
side channels, which hold no cells, and left them about 23 Metal2 tracks a
side.

The fix keeps the derate where the pins are. Metal2 is derated 15% everywhere,
as Metal4 is, and a region cut of 0.59 brings it back to 65% over each logic
band, inside the macros' width less 9 um. Global routing then ended with no
overflow, and detailed routing with no violation.

The ECO stage first saw something to repair on this layout: ``ws_sym[11]``
met the write PHY's 1.0 ns hold at the fast corner with exactly 0 ps in the
flow's extraction. The stage repairs hold to 30 ps, since the flow's
extraction read fast-corner hold up to about 15 ps better than the sign-off's
on part-2 and top-3. The hold repair inserted 49 buffers, and the incremental
detailed route closed its 21 markers to none.

============================== =========== ===========
Partition                      part-2      part-3
============================== =========== ===========
global-route overflow          1,864       0
of it on Metal2                1,681       0
detailed-route violations      0           0
detailed route, wall time      3.2 s       1.9 s
global wire length             1,519 mm    1,527 mm
core_clk setup after routing   +0.939 ns   +0.906 ns
fast hold after the ECO stage  +0.054 ns   +0.079 ns
placed cells after the ECO     16,398      16,429
sign-off setup (part-2s, -3s)  +0.278 ns   +0.395 ns
sign-off hold                  +0.068 ns   +0.083 ns
sign-off verdict               PASS        PASS
============================== =========== ===========

part-3 is built from commit 62882da; part-3s is the whole run of the sign-off
command on it (``signoff/reports/cqp_part.txt``), which passed every check.
The flow's slack figures come from its own extraction. The ECO stage's repair
branch has run once, on this layout; no change after routing has needed it
since.
