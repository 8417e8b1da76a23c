# One corner's Liberty, for the hand-off sessions
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
