# ============================================================================
# __init__.py    Reference model package of Vandalia-EDC
# ============================================================================

from .edc_model import (
    LATENCY,
    PHASES,
    VandaliaEdc,
    dac_code,
    field,
    fir_vector,
    fir_x,
    pack_vector,
    sat8,
    unpack_vector,
    volterra_code,
    volterra_vector,
)
