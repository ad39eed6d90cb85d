Top release run, a50d6ad
========================

The routed top of ``top-route-c3d7294`` (base variant) was judged with the
release bars from the checkout at a50d6ad, on 7 cores
(``build/signoff/icx_release``)::

   signoff run signoff/icx.toml -D variant=base -j 7 --release

::

   SIGNOFF FAIL icx (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the rows of
``signoff/pending`` fail here. The figures equal those of the whole run
``signoff-top-65ba645``:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - slack
     - setup -334.8 ps at SS, 710 endpoints; hold -44.3 ps at SS and -39.5 ps at FF; output setup -16.8 ps
   * - clocks
     - port skew 51.2 ps at SS; clock slew 93.9 ps at TT on 2 pins
   * - electrical
     - 613 pins over the slew limit, one over its capacitance

drc took 3,827 s and routing 2,948 s on 7 cores; the other checks passed.
