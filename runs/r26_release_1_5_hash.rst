r26: release 1.5's revision C held by hash
==========================================

Before any work on revision C1, we rebuilt release 1.5's revision C on a clean checkout of
``8658780`` (main after the release run) with an empty build folder, and compared its final DEF
with the one that runs r25's record and release runs made:

.. code-block:: text

   make revc
   real    4m22.963s
   sha256sum build/revc/final/final.def
   66526259061e74b051b8467f16637e5381a3e22fe2e14cd22663b7a752768615  build/revc/final/final.def

The hash equals run r25's, so the start of the metal-only change is release 1.5's layout byte
for byte. It is committed in ``runs/release_1_5.sha256``. ``make check-chain-starts`` now builds
and checks revision C's final DEF beside the five layouts of release 1.3's chain, and
``make test-chain-starts-check`` moves one component of revision C's final DEF by one site in a
scratch tree and expects the check to fail, as it does for the metal-only layout of release 1.3.
No sign-off run was made here.
