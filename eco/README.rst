..
   ===========================================================================
   README.rst : ECO scripts and patches of earlier releases
   ===========================================================================

==========================
ECOs of earlier releases
==========================

The layouts of release 1.3 and later need no ECO of their routed top
beyond the flow's own ECO stage (``flow/cluster/eco.tcl``). The scripts,
patches and sign-off configurations of the two earlier ECOs are kept here
as they stood, each in the folder layout of its release. No make target,
CI step or sign-off run reads them. Each runs from a checkout of its
commit, where the same files stand at these paths without the folder
prefix.

==============  ===========  =====================================  ==================================
Folder          Commit       ECO                                    Targets at that commit
==============  ===========  =====================================  ==================================
release_1_1     ``87d1c1f``  functional ECO adding ``STALLS`` to    ``make signoff-eco`` and the other
                             the routed top of release 1.0          targets of ``flow/eco/eco.mk``
                             (``runs/eco_stalls.rst``)
release_1_2_1   ``e09645f``  metal-only ECO that holds ``STALLS``   ``make metal-eco signoff-eco`` and
                             at 65,535 (``runs/eco_1_2_1.rst``)     the other targets of
                                                                    ``flow/eco/eco.mk``
==============  ===========  =====================================  ==================================
