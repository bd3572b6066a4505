<!--
============================================================================
README.md
Out-of-context runs of the statistics and host units, release 1.3
============================================================================
-->

# Out-of-context runs of the profile statistics

## 1. Setup

The statistics unit and the host block were run out of context with the
setup of runs/ooc (section 1 there), on grades 8 and 7, at the targets and
at the aims a third above them, on seeds 1 and 2, one stage at a time so
that at most two nextpnr-ecp5 processes ran together:

    make ooc OOC_UNITS="stats host" OOC_SEEDS="1 2" OOC_JOBS=1 OOC_RECORD=runs/ooc/profiles/README.md

The statistics unit gained the per-profile totals (32 more bins in the
codeword bin RAM, six increments per event) and the host block the quality
windows of both branches, MOD_OVERRULED_COUNT and QUALITY_CONTROL. The other
units were not run.

<!-- ooc_summary.py table start -->
<!-- ooc_summary.py table end -->
