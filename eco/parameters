REVISION=8'h02
STATUS_ERROR_SUMMARY=1
