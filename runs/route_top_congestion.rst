Top global routing and its layer adjustments
============================================

With the strip's clock built as four small trees (see the record of the top's clock tree and antenna strip), the top's global route still overflowed.
These runs, on the netlists of commit 23dc9da with the new stage scripts uncommitted, decided the top's layer adjustments.
Each was judged at global route, and the flow stops there while any gcell edge overflows.

With the adjustments that served flat IHP blocks at size (0.65 on Metal2, 0.5 on Metal3 and 0.15 above), 502 gcell edges were left over capacity, all of them in the vertical direction.
They lay in the east column, where the scheduler's control and the four bin streams run the length of the die to the partitions' port groups, and at the mouths of the channels into the antenna strip.
The nets named most often were the scheduler's root index and the partition port registers' outputs.
Such blocks are short of vertical tracks, and the heavy cut on Metal2 took two thirds of them.

We lowered the cuts step by step and kept the first setting with no overflow.
Demand then stays at a quarter of the capacity, and the fullest gcell, in the column beside the port group of ``u_antenna3``, is at 110%.
Detailed routing ended with no marker, in under a minute.

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - Overflowing gcell edges
   * - 0.65
     - 0.5
     - 0.15
     - 0.15
     - 0.15
     - 502
   * - 0.3
     - 0.3
     - 0.15
     - 0.15
     - 0.15
     - 3
   * - 0.3
     - 0.3
     - 0.1
     - 0.15
     - 0.15
     - 1
   * - 0.2
     - 0.2
     - 0.1
     - 0.1
     - 0.1
     - 0

The partition keeps the settings for IHP at size, with which it routes without overflow.

The ECO round updates the global routes of the nets it changes, and that update at first stopped with the whole die reported crowded.
The ECO session had not been given the layers and adjustments of the first route, and the detailed routes fill the rims beside the partitions past what the global router counts as their capacity.
Both sessions now set the same layers and adjustments, and the ECO's update accepts overflow, which the detailed router then settles (no marker left in any later round).

What is open
------------

Most of the crowding comes from the floorplan: the column is 289 um wide for all the top's logic and vertical buses, and the strip is reached only through three channels of 20 um and the 3.8 um rims of the die.
