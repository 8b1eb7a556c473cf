# Sign-off aim off, in case its early and late factors set the early arcs apart from the late ones
set_signoff_aim -off
