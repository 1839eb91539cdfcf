..
   ============================================================================
   index.rst    Contents of the block documents
   ============================================================================

##############
Vandalia-EDC
##############

Vandalia-EDC is the transmit precompensator of one 800G EML lane, hardened on
ASAP7 at 1.0 GHz as 16 tiles and a top with three SRAMs.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes_1_2
   release_notes_1_1
   release_notes
