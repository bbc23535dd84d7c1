#!/usr/bin/env bash
# Checks, before a build starts, that every command, Python module, folder and variable that it uses
# is present, and names each one that is not, with what provides it. Exit 1 when anything is missing.
#
# Arguments, one item each:
#   NAME                   a command on PATH
#   python:PYTHON:MODULE   a module that the interpreter PYTHON imports
#   dir:PATH               a folder that must exist
#   env:VARIABLE           an environment variable that must be set
#
# The table in "Building on a new machine" of tools/README.rst lists the same items and what provides each.
set -u

# Debian packages that the project installs itself with 'make setup'
declare -A setup_package=([rumur]=rumur)

missing=0
say_missing() {
  echo "missing: $1 ($2)" >&2
  missing=$((missing + 1))
}

if [ $# -eq 0 ]; then
  echo "check_needs: no items given" >&2
  exit 1
fi

for item in "$@"; do
  case "$item" in
    python:*)
      rest=${item#python:}
      python=${rest%:*}
      module=${rest##*:}
      if [ -z "$python" ] || [ -z "$module" ] || [ "$python" = "$rest" ]; then
        echo "check_needs: unreadable item '$item'" >&2
        exit 1
      fi
      if ! command -v "$python" > /dev/null 2>&1; then
        say_missing "$python" "the Python interpreter, installed with the machine"
      elif ! "$python" -c "import $module" > /dev/null 2>&1; then
        say_missing "Python module $module in $python" "installed with the machine"
      fi
      ;;
    dir:*)
      folder=${item#dir:}
      if [ -z "$folder" ] || [ ! -d "$folder" ]; then
        say_missing "folder ${folder:-(empty path)}" "installed with the machine"
      fi
      ;;
    env:*)
      variable=${item#env:}
      if [ -z "${!variable:-}" ]; then
        say_missing "environment variable $variable" "set by the machine's environment"
      fi
      ;;
    *:*|"")
      echo "check_needs: unreadable item '$item'" >&2
      exit 1
      ;;
    *)
      if ! command -v "$item" > /dev/null 2>&1; then
        if [ -n "${setup_package[$item]:-}" ]; then
          say_missing "command $item" "'make setup' installs the Debian package ${setup_package[$item]}"
        else
          say_missing "command $item" "installed with the machine"
        fi
      fi
      ;;
  esac
done

if [ $missing -gt 0 ]; then
  echo "check_needs: $missing item(s) missing; the build did not start" >&2
  exit 1
fi
echo "check_needs: all $# items present"
