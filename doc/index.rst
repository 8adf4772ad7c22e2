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
   design_review
