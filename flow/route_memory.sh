#!/bin/sh
# Stops the detailed route before it starts where the machine has less memory
# available than the route's measured peak needs.
#   route_memory.sh NEED_GIB [MEMINFO]
# NEED_GIB is a whole number of GiB; MEMINFO defaults to /proc/meminfo.
need_gib=$1
meminfo=${2:-/proc/meminfo}
case $need_gib in
  ''|*[!0-9]*) echo "route_memory: NEED_GIB must be a whole number, not '$need_gib'" >&2; exit 2 ;;
esac
avail_kib=$(awk '/^MemAvailable:[ \t]+[0-9]+ kB$/ { print $2 }' "$meminfo")
if [ -z "$avail_kib" ]; then
  echo "route_memory: no MemAvailable line in kB in $meminfo" >&2
  exit 2
fi
need_kib=$((need_gib * 1048576))
avail_gib=$(awk -v k="$avail_kib" 'BEGIN { printf "%.1f", k / 1048576 }')
if [ "$avail_kib" -lt "$need_kib" ]; then
  echo "route_memory: the detailed route needs $need_gib GiB of available memory" \
       "($need_kib KiB); this machine has $avail_gib GiB ($avail_kib KiB)" >&2
  exit 1
fi
echo "route_memory: $avail_gib GiB available, the detailed route needs $need_gib GiB"
