# Release 1.3: an unmapped register address answers Error, and the flat reset path repaired,
# both as one change of the metal layers alone on 1.2's final top
# 1.0's, 1.1's and 1.2's sources, scripts and databases are left as they are.

include eco/unmapped_error/sources.mk
-include eco/unmapped_error/layout.mk
-include eco/unmapped_error/checks.mk
-include eco/unmapped_error/bench.mk
-include eco/unmapped_error/spare_checks.mk
