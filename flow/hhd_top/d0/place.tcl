# REVISION ID
set revision_cells {*u_revision*}
