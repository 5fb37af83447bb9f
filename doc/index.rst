.. ============================================================================
.. index.rst
.. Euphonia-SPL document index
.. ============================================================================

=====================================
Euphonia-SPL Documents
=====================================

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   implementation
   verification
   design_review
