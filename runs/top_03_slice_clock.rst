Top: the slices' clock pins and the tree builder
================================================

A trial clock tree of the top (run T9), on the top placed against the
placed, not yet routed slice abstract. The tree builder put the eight slice
clock pins on its macro tree and balanced the slices' insertion delay from
their timing view against the register tree. It did so with a chain of delay
buffers ahead of the register tree, 2,545 of them:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 2545 delay buffers
   ...
   clk      registers  15952  latency mean 11732.3  min 5837.6  max 11964.8  spread 6127.2 ps

The placed slice's view gives its clock pin the load of every register in
the slice (1,503 fF), since it has no tree yet, and an insertion delay with
no tree behind it, so the builder balanced against figures that say nothing
of the routed slice.

The top now takes the slice clock pins off ``clk`` before the tree, as the
slice does with its SRAMs, builds the tree for the top's own registers and
clock gates, and hangs each slice pin on the tree net nearest to it whose
arrival is the top registers' mean less the slice's insertion delay, read
from the ``max_clock_tree_path`` arc of the routed slice's slow view. A
second try on the old view still showed 84 delay buffers for the gated
branches and a register latency of 784 ps; the slice pins there carried the
old 1,503 fF each, so that try is not a figure for the design. The figures
of the tree on the routed slice are in the top's run record.
