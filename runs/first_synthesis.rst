First synthesis and the peaks-per-window setting
================================================

The first synthesis of the whole RTL at the IHP slow corner (1.08 V, 125 C), with inferred clock gates, counted the levels below.
The top was synthesized with the partition as a hardened block, and the sky130 reference flat at 92.16 MHz with its SS library and the SRAM's only (typical) view.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers and ties
     - Registers
     - Cell area (um2)
     - Plan
   * - ``ginan_antenna``
     - 34,889
     - 34,263
     - 5,388
     - 546,906
     - 20,000
   * - ``ginan_prd`` (``PEAKS_PER_WINDOW`` = 2)
     - 21,479
     - 20,162
     - 4,679
     - 378,475
     - 13,000
   * - sky130 reference, flat
     - 120,915
     - 120,472
     - 26,048
     - 1,245,591
     - 

After area work in the transform, the partition settled at 32,566 cells and 526,110 um2 (the partition's synthesis of commit 3a7583a).
Its size comes from the arithmetic of the specification, about twenty multipliers and 2,016 flops of short delay lines, and not from padding.
Both levels are inside their locked ceilings (40,000 and 26,000) but well above the plan, which underestimated the transform.

We then synthesized the top with each allowed ``PEAKS_PER_WINDOW`` (commit 0027520 with the package changed, same script, two threads):

.. list-table::
   :header-rows: 1

   * - ``PEAKS_PER_WINDOW``
     - Cells
     - Without buffers and ties
     - Registers
     - Cell area (um2)
   * - 1
     - 21,203
     - 19,660
     - 4,649
     - 375,258
   * - 2
     - 21,683
     - 20,266
     - 4,722
     - 381,825
   * - 3
     - 22,065
     - 20,692
     - 4,795
     - 388,506
   * - 4
     - 22,665
     - 21,109
     - 4,868
     - 397,751

The setting moves the top by about 500 cells a step, far less than the plan expected, because the thresholds, combine and control dominate.
We set it to 1, the value nearest the planned 13,000 at the top and 93,000 in all (4 x 32,566 + 21,203 = 151,467).
The whole design stays about 60% above the plan's total.
With one peak per window, sixteen roots of sixteen windows fill a survivor list exactly, so the list can no longer overflow.
