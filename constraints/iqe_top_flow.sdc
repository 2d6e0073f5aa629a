# Top level, synthesis and layout
set sdc_mode flow
source [file join [file dirname [info script]] iqe_top_common.sdc]
