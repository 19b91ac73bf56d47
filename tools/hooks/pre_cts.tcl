# tree options of laypnr: its builder spends skew on timing unless -max_skew
# bounds it, so the skew is capped for the port budgets
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_SKEW_LIMIT)]
