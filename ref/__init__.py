# ============================================================================
# __init__.py: reference model of the flow-table engine
# ============================================================================

from .mixing import mix, unmix, split, join, mix_matrix
from .secded import encode, decode, ECC_OK, ECC_CORRECTED, ECC_UNCORRECTABLE
from .siphash import siphash24
from .engine import Engine, Outcome
from . import messages
from . import registers
