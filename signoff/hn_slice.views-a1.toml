# the partitions' views, written from their routed A1 layouts
[[macro]]
name = "hn_bank"
lef = "build/views-a1/hn_bank/hn_bank.lef"
lib = { slow = "build/views-a1/hn_bank/hn_bank_slow.lib", typical = "build/views-a1/hn_bank/hn_bank_typical.lib", fast = "build/views-a1/hn_bank/hn_bank_fast.lib" }

[[macro]]
name = "hn_filter"
lef = "build/views-a1/hn_filter/hn_filter.lef"
lib = { slow = "build/views-a1/hn_filter/hn_filter_slow.lib", typical = "build/views-a1/hn_filter/hn_filter_typical.lib", fast = "build/views-a1/hn_filter/hn_filter_fast.lib" }
