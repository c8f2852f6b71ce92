s/grant_pending := detect_register \& !grant_take;/grant_pending := detect_register;/
