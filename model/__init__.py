# ============================================================================
# __init__.py: vertex grouper reference model package
# ============================================================================

from .vertex_grouper_model import *  # noqa: F401,F403
from .case_file import Case, check_case, complete_case, format_case, parse_case  # noqa: F401
