Top clock tree and hold at the tree stage
=========================================

Run ``top-07`` placed the bus over the partitions and tried the tree outside ``make``. This run rebuilds the top with ``make`` from commit 1b039f8 (flow) and the current RTL, with the partition views of run ``partition-09``, because the rebuilt partition had no views yet. It was stopped in global routing, and the tree and global route were then judged again in a worktree with the changes below, each trial from the same inputs. No database of this run is routed, and nothing here is a sign-off figure.

Tree stage of the committed flow
--------------------------------

The committed flow (LVT tree, scan chains stitched by position before the tree, hold repair with BUFx2) placed 5,794 hold buffers, which was more than run ``top-06`` (5,771). Tracing each hold buffer to the first pin that it drives sorts them as follows::

    1308 u_softbit_west D
     778 u_fit_engine SI
     441 u_drain_combiner D
     432 u_drain_combiner SI
     258 u_top_regs SI

Two causes stand out. First, about 1,600 buffers serve SI pins, because a chain stitched by position before the tree hops between clock leaves whose arrivals differ by up to 40 ps. Second, each soft-bit input has 0 ps of hold budget against the mean clock arrival (the shift mode's budget, which the flow repairs in both modes). At SS the first stage is clocked at the mean, and OCV (5% early on the reference, 5% late on the capture over some 480 ps) takes about 48 ps of that budget. Hold repair then strings five BUFx2 on each of the 513 bits in the west bay::

    0.0  460.8 v input external delay
   22.9  486.2 v hold10662/Y (BUFx2_ASAP7_75t_L)
   ...
    0.2  502.1 ^ u_softbit_west/out_data[190]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Global routing of that database was still removing overflow after 53 extra iterations (about 75 minutes), and it was stopped.

Changes
-------

- The tree, the partition trunks, the balancing chains and the leaf delays use SLVT buffers, like the partition's tree, so that both sides of a partition port scale alike from SS to FF.
- After the tree is built, ``flow/scan_order.tcl`` orders each chain segment by clock leaf, keeping its first and last flop.
- Hold repair runs after setup repair with the HB delay cells allowed, which the platform bars together with the weak ``xp`` cells.
- The soft-bit pins use only M6 tracks over the partition rows, because 40 bits at the strip's height crossed the strip's own wires.

.. list-table::
   :header-rows: 1

   * - Trial (tree stage, placement estimates, SS and FF repair)
     - Hold buffers
     - Setup after repair
     - Hold after repair
     - Partition minus top registers, clk, SS / FF
   * - committed flow (``make``, 8 threads)
     - 5,794
     - -13.90 ps
     - -2.48 ps
     - +28.0 / -14.8 ps
   * - SLVT clock cells and chain order (4 threads)
     - 3,821
     - -0.75 ps
     - +3.43 ps
     - -0.3 / -14.1 ps
   * - and HB delay cells for hold (4 threads)
     - 1,416
     - +1.35 ps
     - +8.25 ps
     - as above
   * - and soft-bit pins over the partition rows, from the floorplan (8 threads)
     - 1,521
     - +2.36 ps
     - +6.98 ps
     - +15.2 / -3.3 ps

The chain order cut the leaf changes along the chains from 2,296 to 882. With SLVT clock cells the soft-bit stage and the return registers still need hold delay at the ports, now as one or two HB cells a bit.

Global routing
--------------

A first pass of global routing (``global_route`` with the flow's layer adjustments, 3 extra iterations, one thread, on the tree databases above) judged each change. Overflows are gcell edges over capacity::

    HB trial:        M6 2,071 overflows in the first pass, 78 after 3 iterations
    pins over rows:  M6 1,744 overflows in the first pass, 17 after 3 iterations

With the pins over the partition rows and 30 extra iterations, global routing of the tree database ended without overflow, after 50 minutes on one thread (722,693 um of wire)::

    M6             1379104        306373           22.22%             0 /  0 /  0
    Total          8164091       1134047           13.89%             0 /  0 /  0

After three iterations the overflows left lie in the strip where the middle channel crosses it (x 220 to 260 um, y 120 to 160 um), between the two halves of the fit engine and drain combiner that the placer packs on either side of the channel (``img/top-08-cts.png``), and at the strip's north edge near x = 320 um. Three other settings gave more overflow in the first pass and were dropped: an adjustment of 0.15 instead of 0.25 on M2 to M5 (2,819 in the first pass), no non-default rule on the clock nets (2,541), and a placement density of 0.50 instead of 0.65 (2,282, with 156 left after three iterations on the stage 2 to stage 3 bus wires, where an M6 gcell row has three free tracks).

The picture ``img/top-08-cts.png`` shows the trial with the pins over the partition rows after the tree: the strip's logic sits in two blocks either side of the middle channel, and the west and east thirds of the strip are nearly empty.

Not done
--------

The top has not been routed with these changes, and global routing reaches no overflow only after 50 minutes of rip-up at the strip centre. The next step is to spread the strip's logic along the strip (fences for the fit engine and drain combiner halves, or a partial blockage at the channel crossing) and to judge it at global route again, then to route with the partition views of run ``partition-11``. A trial with 32 um of strip rows (die 443.286 x 277.020 um) was built, but its tree stage read the flow files of the commit before these changes, so its figures are not reported. Port skew, IR drop, slew and hold at sign-off were not measured in this run.
