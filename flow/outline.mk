# ============================================================================
# outline.mk : chip outline derived at RTL freeze
# ============================================================================
# Written by scripts/derive_outline.py (make outline); do not edit.
#
# standard cells, synthesized         354429 um2
# macros (SRAMs, converters)         1163502 um2
# keep-out                             90000 um2
# core from 52% utilization          1734.7 um
# core from the pad ring              1661.0 um  (die 2421.0 um at 80 um pads, 1 um apart)
# governed by                   utilization
# utilization at this core             52.0%
DIE_SIZE     ?= 2495
CORE_SIZE    ?= 1735
IO_PAD_PITCH ?= 84
