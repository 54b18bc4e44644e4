set mode flow
source [file join [file dirname [info script]] rcu_top.sdc]
