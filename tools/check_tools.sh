#!/usr/bin/env bash
# Presence of the tools that come with the machine and from no package
absent=()
for tool in gatesyn laypnr eqcheck poppy signoff openroad; do
  command -v "$tool" >/dev/null 2>&1 || absent+=("$tool")
done
if [ ! -f /opt/signoff/sdc.tcl ]; then
  absent+=(/opt/signoff/sdc.tcl)
fi
if [ ! -d "${PLATFORM:-/opt/orfs/flow/platforms/asap7}" ]; then
  absent+=("the ASAP7 platform folder")
fi
if [ ${#absent[@]} -gt 0 ]; then
  echo "tools missing: ${absent[*]} (see tools/README.rst)"
  exit 1
fi
