.. include:: unit_top.rst

.. include:: unit_adc.rst

.. include:: unit_aligner.rst

.. include:: unit_conditioner.rst

.. include:: unit_blanker.rst

.. include:: unit_transform.rst

.. include:: unit_noise.rst

.. include:: unit_correlator.rst

.. include:: unit_arbiter.rst

.. include:: unit_report.rst

.. include:: unit_host.rst

.. include:: unit_ring.rst

.. include:: unit_model.rst

.. include:: unit_tests.rst

.. include:: unitctl_tests.rst

.. include:: derivations.rst
