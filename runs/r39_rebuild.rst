r39: release 1.2 rebuilt from an empty build folder
===================================================

r39 is ``make signoff-berounka_tmux THREADS=8`` in a clean clone of commit ``989f3c4``, whose
flow, RTL and constraints are those of release 1.2 (``c78ac05``), with an empty build folder.
It answers what r38 left open: r38 took its stages up to scan stitching from r37.

Every stage came out as in r37 and r38. Synthesis and the stitched database are the same
files, and the stage reports read the same figures::

    tree stage  repaired     SS  core_clk  setup WNS    -50.1 ps, TNS       -83.9 ps, failing     3, hold WNS     17.8 ps
    global      repaired   SS  core_clk    setup WNS    -50.4 ps, TNS     -262.2 ps, failing    13; hold WNS     21.6 ps
    ECO         repaired 2 SS  core_clk    setup WNS     -7.5 ps, TNS      -14.8 ps, failing     3; hold WNS     21.1 ps
    leakage     setup WNS at SS: 5.8 ps before, 6.5 ps after

The final DEF and netlist equal r38's byte for byte. The SPEF differs only in its date line.
The GDS differs in 1,098 bytes, the creation and modification dates of its library and cells,
and KLayout's layout comparison (``LayoutDiff``) finds the two layouts identical. The global
route's mirroring, which moved r32 against r28 by one cell (r32 record), gave the same result
here.

On the machine's clock the run started at 14:26, and its stages ended at 14:27 (synthesis),
14:35 (scan stitching), 14:41 (tree), 14:56 (global route), 15:19 (detailed route), 15:44 (ECO),
15:54 (leakage), 15:55 (final) and 15:58 (views), so the flow takes about 1 h 32 min at 8
threads before the sign-off command and the own checks.

The sign-off command passes with the record compared this time::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS berounka_tmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the figures of ``runs/signoff.csv``, written by r38, hold for a build from an empty folder.
Scan shift, the four-state check, the clock report and the area report pass as in r38.
The power ratio fails at 49.0%, as in r38, and the views read back at SS (the TT and FF
read-backs were still running when this record was written).
