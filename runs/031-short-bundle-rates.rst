031: rates of short bundles back to back
========================================

The specification gave one rate, about one bundle per 12 cycles, for
bundles of one or two elements, and the integration notes gave one per 11.
Bundles of three elements at three lanes were put at about 2.25 elements a
frame. We measured each length with the admission model, which follows the
ingress, issue and the result port cycle by cycle with three result buffers,
on the rules of commit 6964365 (``released`` at two lanes,
``three-lane`` at three). Sixty bundles of one length were sent back to
back on all three streams with the LLRs on time, at each of the eight frame
offsets, and the rate was taken from the first result beats of bundles 10 to
59:

.. code-block:: python

   import admission as A
   for lanes, rules in ((2, "released"), (3, "three-lane")):
       for size in range(1, 7):
           spans = []
           for offset in range(8):
               first, _, _ = A.simulate(A.directed([size] * 60, 0), lanes=lanes, places=2 * lanes,
                                        rules=A.RULES[rules], phase_offset=offset, cycles=4000)
               beats = [first[b] for b in sorted(first)]
               spans.append((beats[-1] - beats[10]) / (len(beats) - 11))
           print(lanes, size, sum(spans) / 8)

.. code-block:: text

   lanes  elements  cycles per bundle  elements per frame
   2      1         10.61              0.75
   2      2         13.22              1.21
   2      3         14.04              1.71
   2      4         16.00              2.00
   3      1 to 3    13.22              0.60, 1.21, 1.81
   3      4         15.86              2.02
   3      5         16.00              2.50
   3      6         16.00              3.00

The offsets gave the same rate to within 0.1 cycle. Full rate is reached
from four elements at two lanes and from six at three, as the result
buffer's hold of about 4L + 31 cycles (8L/3 + 32 at three lanes) predicts.
The specification (sections Latency and Admission at three lanes), the
interface specification (section Bundle length and mismatches) and the
integration notes now give these figures. They come from the model alone;
no bench run measures the rate of short bundles.
