.. ==========================================================================
.. index.rst
.. Contents of the sqs documents
.. ==========================================================================

=====================================
SQS submission queue scheduler
=====================================

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
