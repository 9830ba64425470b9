r30: release 1.6's revision C1 held by hash
===========================================

Before any work on revision D, we rebuilt release 1.6's revision C1 on a clean checkout of
``6a0f1c1`` (main after the release run of release 1.6) with an empty build folder, and compared
its final DEF with the one that run r29's record and release runs made:

.. code-block:: text

   make revc1
   sha256sum build/revc/final/final.def build/revc1/final/final.def
   66526259061e74b051b8467f16637e5381a3e22fe2e14cd22663b7a752768615  build/revc/final/final.def
   619651e7a1e43de67cb1aaa85a02d99104fbe925510701e7bfc90f1d812391f6  build/revc1/final/final.def

Both hashes equal run r29's, so revision C and revision C1 rebuild byte for byte from the
current sources. C1's hash is committed in ``runs/release_1_6.sha256``. ``make
check-chain-starts`` now also builds and checks revision C1's final DEF, and ``make
test-chain-starts-check`` moves one component of it by one site in a scratch tree and expects
the check to fail:

.. code-block:: text

   build/revc1/final/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   the hash check rejected a changed build/revc1/final/final.def, as it should

The rebuild took about six minutes on eight threads, synthesis of the power and C1 copies
included. No sign-off run was made here.
