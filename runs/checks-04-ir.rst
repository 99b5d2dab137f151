Run checks-04: own IR check fed as sign-off feeds it, with the partitions' current spread
=========================================================================================

Commits 373ff5b and 424bc80, on the final databases of runs ``partition-22`` and ``top-15`` (the ones that sign-off last
judged), extracted as in run ``checks-03``. ``checks/targets.tcl`` was run directly on those databases for each level,
at two threads, partition first; the rest of ``make check-targets`` (port skew, insertion, SLVT share) was not run again.

Why
---

Sign-off's top analysis reads 1.78% on VDD and 1.79% on VSS against 1.4%, worst over a partition's centre. Its current
file shows why: each partition's whole current leaves the grid on the row through the partition's centre, on every M5
strap at once (about 0.47 mA into each strap node from above and below at ``u_part_y1``), because the solver draws an
instance's current at one place. A partition's cells and register files draw their current over its whole area, and
the partition's own analysis, fed at the crossings of the top's M6 straps, already counts the drop along its M5 straps.
The own check until now fed each level over its whole supply pins (the solver's default) and also drew each partition
at one node, so it could not show what the top's grid gives a spread load.

What changed in the own check
-----------------------------

- Each rail is fed only at the ``[power] sources`` of the level's sign-off configuration: the 868 crossings of the top's
  M6 straps in the partition, the 648 crossings of the chip's M8 rows with the M7 straps in the top. A source is a square
  of strap width on the strap; where that square holds no solver node (no via inside it), it is stretched along the
  strap to the nearest via. Before the stretch, the squares on the M8 rows fed nothing on VSS, and the die's south edge
  read 18 to 24 mV; every one of the top's 1,296 squares and 1,712 of the partition's 1,736 needed it.
- At the top, the one-node figure is kept for comparison. Then each partition copy is replaced by 31 by 28 tile blocks,
  each holding the partition's M5 strap of each rail within it and one crossing of the top's M6 straps of each rail, in
  the copy's orientation. Each tile draws the share of the partition's power that the partition session binned into it:
  each cell at its centre, each register file spread over the tiles under it by area. The union of each copy's tile
  pins must cover the copy's supply pins exactly, or the item fails; a first trial with 32 columns (one without a strap)
  failed there on 16 pins.

Results
-------

TT, vectorless activity (OpenSTA's default), 2 mW a register file, partition power 64.7 mW::

                                           VDD       VSS       worst at
    partition, fed at the 868 crossings    1.066%    1.501%    M1 rows of the lag correlator, (68.4, 60.2) and (70.6, 72.9) um
    top, each partition at one node        1.889%    1.941%    the centre row of each partition
    top, partitions over their tiles       1.540%    1.426%    middle channel beside the strip (224.6, 153.6); (117.8, 188.5)
    sum, partition and tiled top           2.606%    2.927%    against 2%

The one-node top is sign-off's figure scaled by the partition power (64.7 against 60.0 mW at the workload), so both
analyses agree when they draw the partition the same way. Spread over its tiles, the partitions' load no longer sets the
worst drop: the top's own cells in the middle channel do, where sign-off's map (workload activity) reads 9.1 mV, 1.30%.
Against the limit of 1.4% the tiled top still misses by 0.14% on VDD and 0.03% on VSS in this vectorless estimate.

The partition's own figure stays well above sign-off's 0.44% for the same feed. Its worst rows lie among the lag
correlator's XNOR cells, which sign-off's map puts under 1 mV there; the own check takes OpenSTA's vectorless activity
in place of the workload's. That difference was not examined further in this run.

Not run
-------

The own check on run ``top-16``'s final database, the rest of ``make check-targets`` and any change to either grid. The
top's grid fix this points to is in the middle channel beside the strip, not over the partitions.
