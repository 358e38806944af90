Run 2: the bilateral synthesized alone
======================================

bnr_bilateral was synthesized alone at 7.30 ns, slow corner, to size the
level-1 path whose range index needs no division (review finding R9).

.. code-block:: text

   cells 9,778 (934 registers), area 130,835 um2
   worst pre-repair slack -0.61 ns, TNS -11.9 (ideal clocks, wires by fan-out)
   layout estimate of the synthesis: met, 0.18 ns to spare

The worst paths were the weight products (-0.61), the numerator sum (-0.49)
and the 25x9 partial product (-0.39). The registers are about 35% of the
area and the nine weight multiplies about 26%. Against the review's estimate
of about 8,000 cells the datapath is 20% larger, and with the index path
included it replaces the 5,000-cell reciprocal-and-multiply path the review
found missing.

The unit bench compared about 33,000 samples bit for bit with the model in
Verilator, in the simulator and on the synthesized netlist, and failed on a
deliberately broken rounding.
