# Top level of the 1.25 GHz grade, scan shift sign-off mode
set sdc_mode shift
source [file join [file dirname [info script]] iqe_top_common.sdc]
