# Release 1.3.1 only: these constraints run at commit 96ea460 and are outside the build
# Top level after the metal-only ECO of release 1.3.1, scan shift
source constraints/ginan_prd_shift.sdc

# The ECO's taps may take the load that release 1.3 left free on a net, up to the cells' own limit of 8
set_max_fanout 8 [current_design]
