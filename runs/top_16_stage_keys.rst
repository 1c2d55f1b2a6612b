.. ==========================================================================
.. top_16_stage_keys.rst   Layout stages keyed by content
.. ==========================================================================

==============================
Layout stages keyed by content
==============================

Only synthesis was keyed by the content of its inputs. Every layout stage
was redone when an input was newer than its output, so a build folder
restored beside a fresh checkout, where every committed file is new, was
rebuilt whole.

Fix
===

Each stage of both levels now has a key in ``build/<level>/keys``: the
sha256 of its input files (scripts, hooks, constraints, and the tile's
views and GDS where the top reads them), the key of the stage before it,
and the make settings that it takes, the thread count among them. A stage
writes its key to a ``.built`` file once its recipe has passed and drops it
before it starts, so a failed stage is redone. Its outputs depend on the key
alone, and a key equal to its ``.built`` file is dated back to 1970, so
file dates never count. The tile's extraction for its views, the padded
views and the top's hold repair of mode shift are keyed the same way.

Test
====

The tree was copied with ``cp -r`` beside a copy of a full build folder,
whose files were given random dates with every source newer than every
output.

==============================================  ===========================
Case                                            Flow steps redone
==============================================  ===========================
Copied build, stage rules keyed by date         15, from synthesis to GDS
Copied build, keyed stages                      0 (0.53 s)
Every hook, constraint and source touched       0
Comment added to ``flow/common/post_cts.tcl``   both clock trees and after
``TILE_UTILIZATION=0.60``                       tile floorplan, placement
==============================================  ===========================

A missing hook stops the key (``sha256sum: No such file or directory``).
One make call from an empty build folder gave the same layouts, and the
next call redid nothing. ``make ci-layout`` passed on an empty build.

Limits
======

A stage redone with an unchanged key, after a deleted output, does not
redo the stages after it, which is safe only because the flow repeats its
results exactly. The tools themselves and the flow's own platform files
count by path, not content. The pictures and the synthesis of single units
still go by dates.
