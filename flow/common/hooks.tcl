# Layout tool procedures

# Read the procedures that hold the layout tool's own commands
# The make include names their file in LAYOUT_HOOKS.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS names no readable file of layout tool procedures"
}
source $::env(LAYOUT_HOOKS)
