.. ==========================================================================
.. top_13_shift_hold.rst   Hold repair of mode shift
.. ==========================================================================

=========================
Hold repair of mode shift
=========================

Mode func holds ``scan_en`` at 0 (run record top_09), and every repair of
the flow times mode func, so no stage repaired the hold of the scan enable
network. Sign-off judged it in mode shift alone: +11.5 ps at FF on the
release 1.0 layout, +0.6 ps on the first clean build, on ``scan_en`` to the
SE pin of ``u_cfg.u_rsp_fifo.memory[0][6]``.

Fix
===

``flow/ical_top/shift_hold.tcl`` loads a stage's database, replaces the
constraints with those of mode shift, repairs hold there with the stage's
margin, and writes the database back in place, with the stage's
constraints file still that of mode func. It runs after the clock tree on
placement estimates with the top's hold margin of 20 ps, and after the ECO
on the extracted routes with the ECO's margin of 10 ps, where the moved
cells are routed again. Each run writes its figures before and after, and
make stops on a negative hold slack or a routing violation.

The tile needs no such stage. Its mode func leaves ``scan_en`` free, so
every path of mode shift is timed, and repaired, in mode func, and the
tile's sign-off gives the same hold in both modes (+22.2 ps at FF on the
release 1.0 tile).

Figures
=======

The first run was made on the clock tree of the release 1.0 layout, the
others on the layouts of the new tile margins (run record tile_05).

==================================  =============  =============  =======
Stage, layout                       FF before      FF after       Cells
==================================  =============  =============  =======
Clock tree, release 1.0             +7.2 ps        +20.0 ps       19
Clock tree, new tile                +16.3 ps       +20.0 ps       28
ECO, new tile (margin 10 ps)        +17.6 ps       +17.6 ps       0
==================================  =============  =============  =======

The slow corner kept over 31 ps at every stage. Sign-off of the new layout
gives +16.5 ps of hold at FF in mode shift, the same as in mode func, on a
shift path into an SI pin (``u_north.cor_data[1]`` to
``u_north.cor_data[11]``), so the scan enable network now keeps more than
that. The release 1.1 figures are in run record top_17.

Weakness
========

The ECO's shift session comes after the ECO's own timing of mode func, and
nothing times mode func again before the final report and sign-off. Its
repairs only add delay on hold paths of mode shift.
