#!/bin/sh
# List RTL files in compile order
set -e
cd "$(dirname "$0")/../.."
ls rtl/common/*.sv
ls rtl/lane/*.sv
ls rtl/top/*.sv
