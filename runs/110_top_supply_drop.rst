..  ==========================================================================
..  110_top_supply_drop.rst  Top supply straps over the partitions
..  ==========================================================================

========================================
Run 110: top supply drop
========================================

1. Cause
========

The whole sign-off run of the top after run 109 passed every check but two.
The crossings had no entries yet, and the ground drop was more than twice the
top's share:

.. code-block:: text

   fail drop/VSS: 3.6923 % (at most 1.5), 25.8 mV at u_lane1 (327.948, 250.373)

The partitions' supply straps end on M5 and are 0.12 um wide at a 5.4 um
pitch. The top reached them only where its M8 straps crossed, every 21.6 um,
so each M5 strap carried its current up to 10.8 um sideways.

2. Fix
======

The partition grid of the top now has M8 straps at 5.4 um, so a via stack
stands every 5.4 um along each partition strap. A first step with M8 and M9
at 10.8 um brought the drop to 1.64%. The core grid's M8 and M9 straps now
also run at 5.4 um. The crossings of the register port and the resets were
listed in the top's sign-off configuration.

3. Result
=========

The table below compares the layouts. The drop figures come from the
sign-off command's ir check.

==========================  ==============  ==============  ==============
Figure                      Run 109         M9 at 10.8 um   Run 110
==========================  ==============  ==============  ==============
VSS drop                    3.69%           1.64%           see run 111
Worst setup slack (SS)      +82.2 ps        +70.4 ps        +80.2 ps
Worst hold slack (FF)       +6.2 ps         +4.1 ps         +6.1 ps
Tap spread (SS)             11.2 ps         11.2 ps         11.2 ps
Insertion (SS)              453 ps          458 ps          458 ps
Skew (SS)                   60 ps           58 ps           58 ps
==========================  ==============  ==============  ==============
