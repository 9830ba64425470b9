r20: release 1.3's layouts held by hash
=======================================

Run r19 compared release 1.3's final DEFs with the working build only, and
``runs/chain_starts.sha256`` holds only the DEFs of the layouts that the chain starts from
(release 1.1's and 1.2's revision A, run r17). Before any work on revision C, we rebuilt the
whole chain on a clean checkout of ``9d99a19``, whose flow is that of the release commit
``3a1ca40`` (only documents changed after it), with an empty build folder:

.. code-block:: text

   make check-chain-starts build/spares/flow/final.def build/id/flow/final.def build/rdm/revb/final.def
   build/rdm/flow/final.def: OK
   build/uci/flow/final.def: OK
   real    5m17.028s

The three final DEFs of release 1.3 came out byte for byte as those of run r19's working build:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF
     - sha256
   * - spare cells on revision A
     - ``build/spares/flow/final.def``
     - ``e7881eb29121458f0a3e65a41d9612a7a7f54cd547d7abcc1f16d866ccccf7f4``
   * - revision A as delivered (metal-only ECO)
     - ``build/id/flow/final.def``
     - ``32ad8096a3f24ad2996dfd3354233670b6914c095621d7fd4e9d5f4eb4677d4c``
   * - revision B
     - ``build/rdm/revb/final.def``
     - ``d50a8dc883e32490315281a060b46389e9b7a18ce32fe5f9367b2448945bbfa0``

They are committed in ``runs/release_1_3.sha256``, and ``make check-chain-starts`` now builds
and checks all five layouts of the chain. ``make test-chain-starts-check`` links the built DEFs
into a scratch tree, moves one component of the metal-only layout by one site and expects the
check to fail. It did, on the working build:

.. code-block:: text

   build/id/flow/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   the hash check rejected a changed build/id/flow/final.def, as it should

``make signoff`` runs both targets ahead of the sign-off runs. No sign-off run was made here.
