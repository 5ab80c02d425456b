Top: spine height from the first global route
=============================================

The spine between the slice rows was drawn at its first estimate of 60 um,
and the placed top was routed globally on M2 to M7 (``make groute-top``) to
read its congestion. The router reported no overflow on any layer (run T7;
T6, one RTL revision earlier, gave the same picture):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1460585        401719           27.50%             0 /  0 /  0
   M3             1924341        298189           15.50%             0 /  0 /  0
   M4             1476501        347093           23.51%             0 /  0 /  0
   M5             1420206         31370            2.21%             0 /  0 /  0
   M6              913386        120170           13.16%             0 /  0 /  0
   M7              911762            53            0.01%             0 /  0 /  0
   Total          8106781       1198594           14.79%             0 /  0 /  0

``rop_top_groute_usage.png`` maps the usage in 5 um bins, drawn from the
route guides and scaled per layer to the router's own figure. Yellow is 60%,
orange 80%, red 95% and dark red 110% of the worst layer's tracks. The west
half of the spine carries the eight 160-bit intake buses in one band about
15 um high along its middle, hottest between slice columns 0 and 1 (bins up
to 1.3 there, estimated). The east half carries the pixel buses in two bands
along the slice pin edges, with the middle of the spine empty. Over the whole
spine the mean bin usage is 0.46.

.. figure:: rop_top_groute_usage.png

   Routing usage of the placed top, slices as abstracts, keep-out at the
   northeast corner.

We keep the spine at 60 um. With no overflow there is no call to widen it.
Nor do we lower it yet: the west band already peaks near full in the
estimate, the spine's rows also hold the distributor outputs, the spine stages
and their repeaters, and the clock trunk and the hold buffers are still to
come. The east half would fit a lower spine, but the outline is one
rectangle, so the west half sets the height. The spine is judged again on the
first detailed route. The slice rows, at 83 um each, fix the rest of the die
height (226 um).

Placed timing at SS, slices by their placed SS view:

.. table::

   ================== ========== ============
   figure             placement  global route
   ================== ========== ============
   WNS                +51.2 ps   -12.7 ps
   TNS                0          -15.5 ps
   overflow           n/a        0
   ================== ========== ============

The miss at global route is the reset branch of the merge, not the spine
(``place_both_levels``). Not yet judged: detailed routing, and whether the
band between columns 0 and 1 stays clean once the clock trunk and the hold
buffers join it.
