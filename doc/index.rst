Tile prefetch sequencer and staging buffer
==========================================

The tile expands strided tile descriptors into LLC line requests, packs the returned rows into staging lines and serves them to the matrix unit. These notes describe its design and its use.

.. toctree::
   :maxdepth: 1

   plan
   interface
   budgets
   design_review
   integration
