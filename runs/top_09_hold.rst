Top hold after routing (T23, T25)
=================================

T23 met hold at its clock tree stage (+9.8 ps at FF on estimated wires, the
tree's repair adding 5,678 buffers) and missed it by 49.5 ps at FF after
routing, at 1,759 endpoints, nearly all of them merge buffer entries fed by
the slices' pixel outputs. We timed the worst path at FF alone, in one
session per case, on the clock tree stage's database with the flow's
estimate (clock wires at M5's resistance), on the routed database with the
global route's wires, and on the final database with the sign-off command's
FF extraction (``signoff/rop_top/parasitics/FF.spef``):

.. code-block:: text

   u_slice2/pix_data[33] -> u_merge.g_slice[2].u_buffer.entry[243]$_DFFE_PP_/D, FF, ps
                        clock tree stage   global route   sign-off extraction
   launch u_slice2/clk        195.2            205.8            180.8
   slice clk to pix_data      156.3            156.5            156.0
   data at D                  372.2            383.7            357.6
   capture clock at CLK       348.8            428.8            396.2
   slack                      +13.7            -55.4            -49.5

The data term hardly moves. The launch clock, on the slices' branch, came
14.4 ps earlier than estimated, and the capture clock came 47.4 ps later. The
capture register sits behind a clock gate, and that branch has the long nets
of the tree: the net after ``wire32905`` (103 um across, +11.8 ps), the input
of ``clock_gate_delay_66`` at the end of an 89 um net (+14.4 ps, mostly the
slew it receives), and the gated subtree's second level (+16.4 ps). The
estimate at M5's resistance and a Steiner tree undercounts those nets, and
overcounts the short upper-layer legs of the slices' branch. Hold repair at
the clock tree stage worked on those figures, so the 59 ps between the two
went unrepaired. The global route's wires put the same path at -55.4 ps,
6 ps on the pessimistic side of sign-off.

Fix
---

From T25 on, the top repairs hold once more at global route, against the
global route's wires and with the slow and fast corners loaded together, after
its setup repair there (``route_repair hold`` in ``flow/rop_top/setup.tcl``).
Clock pins whose slew the global route puts over 60 ps at SS get leaf buffers
of their own in the same step (``buffer_slow_clock_sinks``), which also moves
the latency of those few registers before hold is repaired. What sign-off
still finds after detailed routing goes to the routed repair stage.

A trial of the hold repair on T23's clock tree database showed how long it
takes: 2,278 endpoints missed hold at global route after setup repair, and
the repair had not finished after 23 minutes, when it was stopped to give its
cores to T25.
