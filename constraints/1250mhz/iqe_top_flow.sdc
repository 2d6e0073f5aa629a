# Top level of the 1.25 GHz grade, synthesis and layout
set sdc_mode flow
source [file join [file dirname [info script]] iqe_top_common.sdc]
