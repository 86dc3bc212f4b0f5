Earlier ECOs
============

The layouts of release 2.0 need neither of the ECOs below. Their scripts,
patches and configurations are kept here as they ran. Nothing in the build or
in CI reads this folder, and each runs only from a checkout of its own commit,
where the files stand in their original places.

.. list-table::
   :header-rows: 1

   * - Folder
     - ECO
     - Runs at
     - Original places
   * - ``walker/``
     - release 1.2's functional ECO of the walker (the claim logic), a patch
       on release 1.1's RTL with its own stage and configuration
       (``rse_walker_eco``)
     - ce784c4 (release 1.3), also 6e0f68d (release 1.2)
     - ``eco/flow/``, ``eco/rules.mk``, ``eco/rse_walker_claim.patch``,
       ``signoff/rse_walker_eco.toml``
   * - ``tile/``
     - release 1.2's ECO of the top around the ECO'd walker
       (``rse_tile_eco``)
     - 6e0f68d (release 1.2)
     - ``eco/tile.mk``, ``signoff/rse_tile_eco.toml``

Release 2.0's walker has the claim logic in ``rtl/`` (``make equiv-fold``
proves the two equal), and its top is laid out around that walker.
