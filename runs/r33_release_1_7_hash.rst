r33: release 1.7's revision D held by hash
==========================================

Before any change to the constraints for the 122.88 MHz grade, release 1.7's revision D was
rebuilt on a clean checkout of ``9d86527`` (main after release 1.7's last run record) with an
empty build folder, and its final DEF was compared with the one that run r32's record and
release runs made:

.. code-block:: text

   make build/revd/final/final.def
   sha256sum build/revd/final/final.def
   9adea958aaef71d5ffc8dfa212977391191c0c2a045cf46108d72d30ed27586e  build/revd/final/final.def

The hash equals run r32's, so revision D rebuilds byte for byte from the current sources. It is
committed in ``runs/release_1_7.sha256``. ``make check-chain-starts`` now also builds and checks
revision D's final DEF, and ``make test-chain-starts-check`` moves one component of it by one
site in a scratch tree and expects the check to fail. The same test script, run on the clean
checkout with D's hash alone, gave:

.. code-block:: text

   tests/chain/changed_def.sh build/revd/final/final.def runs/release_1_7.sha256
   build/revd/final/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   the hash check rejected a changed build/revd/final/final.def, as it should

The rebuild took about four and a half minutes on eight threads, synthesis of the C1 copy
included. No sign-off run was made here.
