#!/bin/sh
# Prints the settings that a stage depends on: the lines of config.mk before
# the first stage heading, and the lines under that stage's own heading.
config=$1
case $2 in
  synth) heading="Synthesis" ;;
  floorplan) heading="Floorplan" ;;
  place|legalize) heading="Placement" ;;
  cts) heading="Clock tree" ;;
  grt|route|leaves|eco|power) heading="Routing" ;;
  final) heading="Finishing" ;;
  *) echo "settings.sh: unknown stage $2" >&2; exit 1 ;;
esac
awk -v heading="# $heading" '
  /^# (Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$/ { common = 0; own = ($0 == heading) }
  NR == 1 { common = 1 }
  common || own' "$config"
