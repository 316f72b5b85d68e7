R22: the release run of 1.1
===========================

R22 is the release run of release 1.1, started at the release commit 35bfe9a itself, which holds R21's views and ``runs/signoff.csv``. It ran in a clean clone of that commit with an empty ``build/``, at ``THREADS=8``, as three commands one after the other:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 22:55 to 02:02 (3 h 7 min), with CI beside it for its first 20 minutes.
- ``signoff run signoff/pia.toml --release --out build/signoff/release -j 8``, from 02:02 to 02:27 (25 min).
- ``make handoff THREADS=8``, from 02:27 to 02:32 (5 min).

Result
------

The synthesised netlist and the placement came out byte for byte as R20's, and the final netlist and DEF as R21's, so the ECO stage made the same 1,162 swaps and every figure of R21 holds. ``make signoff`` gave SIGNOFF PASS, ``rebuilt`` included, since R21's views are committed::

    PASS  rebuilt      7 of 7 items passed, 1 s
    SIGNOFF PASS pia: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed again (scan flush, the four-state reset on the RTL and the final netlist, SLVT share 11.6%, no shape on the removed layers, the clock report, idle power 14.3% with 99.9% of flops gated), and ``runs/signoff.csv`` came out unchanged. The release run of sign-off gave::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pia: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` passed its checks::

    handoff_check: abstract matches the block, every pin has access, 3 timing models complete
    handoff_compare: every model within 10.0 ps of the netlist at slow, fast, typical, and no early clock-to-output after the block's
    handoff_pins: 587 signal and 2 supply pins agree in the abstract, the database and the GDS, each signal pin on one die edge in the same order
    scan_enable_timing: switch scan_en at least 221 ps before a clk edge and at least 335 ps after the one before

The machine's used memory, sampled every 30 s, peaked at 39.6 GB, during the sign-off run inside ``make signoff`` with nothing beside it, and at 32.7 GB during the release run of sign-off. The whole release took 3 h 37 min on the project's build machine (15 cores, 48 GB). The largest single process took 22.8 GB.

The review row DR-19 is closed by this run: sign-off's ``slack`` passed at SS with +27.4 ps, and the flow's gate report gives the per-auction enables +175.7 ps or more.

What stays open
---------------

- The 28 pins over 289 ps on two placement repair nets reach 310.5 ps of slew at FF against 320 ps (R21 record).
- Clock skew at SS is 59.8 ps against the target of about 60 ps.
- The RTL proof leaves 8 of 44,654 points to random cycles, and four mutants survive the locked testbench (README, Known limits).
