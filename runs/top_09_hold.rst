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

The slice's timing views
------------------------

Flat timing of the same database then showed that the launch side was also
wrong (``top_08_flat_timing``): the slice views left out every wire of the
slice, because ``flow/stages/abstract.tcl`` extracted the slice into the
database and never read the extraction into the timer. The views were
written again from S16's final database with the extraction read back
(commit e8e38df; the slice itself is unchanged):

.. code-block:: text

   S16 view, at the smallest load          before    after
   clk to pix_data[33], SS                 279.9     341.6
   clk to pix_data[33], FF                 160.3     203.5
   insertion delay (max_clock_tree_path), SS  208.1  245.9
   insertion delay (max_clock_tree_path), FF  121.7  162.9

So T23 was balanced to a slice insertion 38 ps short at SS, its sign-off saw
the slices' outputs 40 to 60 ps early (hold misses at the merge buffers that
flat timing does not have) and their inputs' hold checks 40 to 50 ps short
(misses into the slices that sign-off did not see).

Fix
---

From T25 on, the top is built on the new views. T25 was also to repair hold
once more at global route, against the global route's wires and with the
slow and fast corners loaded together, after its setup repair there
(``route_repair hold``). After setup repair the global route put 4,189
endpoints under hold at FF, worst -74.5 ps and -78.5 ns in all (again the
merge buffers of slice 2), and the repair ran 40 minutes without finishing its
first pass:

.. code-block:: text

   [INFO RSZ-0046] Found 4189 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -74.478 | -78510.938 | u_merge.g_slice[2].u_buffer.entry[262]$_DFFE_PP_/D

It was stopped so that T25 could reach detailed routing and sign-off in the
time at hand, and the top is back at setup repair only there
(``route_repair setup``). The same repair at the clock tree stage, on
estimated wires, put 5,884 buffers in within two minutes. Hold repair at
global route therefore needs a cheaper form before it goes back in: a
margin at the clock tree stage for the gated branches only, or the routed
repair stage once its detailed route keeps the rest of the routing
(``top_08_routed_repair``).

T25 also tried leaf buffers for slow clock pins (lone spare flops and the
far ends of long leaf nets, the cause of T23's clock slew misses) at global
route, chosen on the global route's slews: on T23's database the global
route read 1.2 to 1.5 times the extracted slew at TT on those pins. All three
attempts stopped the route stage, so the step was taken out again and the
slew misses stay open:

.. code-block:: text

   insert_buffer -location            Signal 8 (floating point exception) in
                                      dpl::Opendp::pointOffMacro, from
                                      Resizer::insertBufferPostProcess
   buffers made in the database,      [ERROR EST-0104] inconsistent parasitics state
   incremental global route over them   (at repair_design)
   the same, full global route again  [ERROR EST-0104] inconsistent parasitics state

The same stage without the step runs repair_design on the same database.

A trial of the hold repair on T23's clock tree database showed how long it
takes: 2,278 endpoints missed hold at global route after setup repair, and
the repair had not finished after 23 minutes, when it was stopped to give its
cores to T25.
