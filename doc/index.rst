==========
Tororo-CPT
==========

Tororo-CPT is the pilot-aided common-phase and Doppler tracker of a 5G uplink
baseband SoC, built as one flat ASAP7 hard macro at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release_notes
