Where the cells come from
=========================

Synthesis gives about 103,000 cells at ``TQ_DEPTH`` 28, against the
requirement's estimate of 80,000, and the final database holds about
30,000 more. ``make cells`` lists the instances of every saved stage and
sorts the ones that each stage adds by their master and the name that the
adding step gives them (``scripts/cell_origin.py``, from the lists that
``flow/cell_list.tcl`` writes). The tables below are its output, copied by
hand.

.. list-table:: Cells by stage and class
   :header-rows: 1

   * - stage
     - class
     - ``68935f8``
     - closing database (built at ``33fa837``)
   * - synthesis
     -
     - 103,380
     - 103,304
   * - floorplan
     - taps
     - 8,523
     - 8,523
   * - placement
     - port buffers
     - 2,669
     - 2,665
   * -
     - tie cells
     - 1,098
     - 1,096
   * -
     - timing and slew repair, added (removed)
     - 7,982 (996)
     - 8,911 (717)
   * - clock tree
     - clock buffers
     - 1,705
     - 1,530
   * - repair after the tree
     - hold buffers
     - 10,425
     - 12,960
   * -
     - timing and slew repair, added (removed)
     - 2,786 (1,254)
     - 1,955 (999)
   * -
     - root and skew buffers
     - 16
     - 8
   * - ECO
     - hold buffers
     - 1,594
     - 1,980
   * - final
     - fill (no decap cells are used)
     - 378,056
     - 364,163
   * - total
     - without taps and fill
     - 129,405
     - 132,693
   * -
     - without taps, fill and the 25 RAMs
     - 129,380
     - 132,668

Hold buffers are the largest addition, 14,940 on the closing database (11%
of its logic cells). Which paths they sit on was not analysed. The
sign-off command counts the final database without taps and fill.

The final database of release 1.0 (``26344d0``) is the closing database with
two core clock tree inverters swapped to their SLVT twins in the final stage,
so every count above except the fill holds for it. ``make cells`` was not run
on it, and the fill count of ``26344d0`` was not taken.
