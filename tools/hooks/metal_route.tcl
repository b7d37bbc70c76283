# scratch routing of the changed nets alone: the held wiring stands as blockages, whose pieces meet
# one another and the cells' own shapes (DRT-9916), so the rules are checked on the spliced layout
check_run -allow {DRT-9890 DRT-9916} {placement}
