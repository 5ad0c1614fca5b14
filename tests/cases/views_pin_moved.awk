# ============================================================================
# views_pin_moved.awk : tdo pin of the abstract 5 um east
# ============================================================================
# expect: FAIL abstract: tdo:
/^  PIN tdo$/          { in_pin = 1 }
in_pin && $1 == "RECT" {
  $2 += 5; $4 += 5
  $0 = "        " $0
  in_pin = 0
}
{ print }
