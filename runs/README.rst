=========
Run table
=========

Each row is one run of the flow or of a stage that decided something. The
record of each run is in the file named in the last column. Figures are at
the SS corner unless stated, and every figure that depends on an SRAM path
rests on the typical-only macro views, so it is an estimate.

.. table:: Runs

   ====  ===========  ========  ===========  ========  =======  ========  =====  ==========  ==========================
   Run   Stage        Lanes     WNS (ps)     TNS (ns)  Hold     Overflow  DRC    Area (um2)  Record
   ====  ===========  ========  ===========  ========  =======  ========  =====  ==========  ==========================
   S1    synthesis    8         n/a          n/a       n/a      n/a       n/a    26,800      first_synthesis.rst
   S2    synthesis    4 and 8   n/a          n/a       n/a      n/a       n/a    22,200      first_synthesis.rst
   ====  ===========  ========  ===========  ========  =======  ========  =====  ==========  ==========================
